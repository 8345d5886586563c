#!/usr/bin/env python3
import re
import sys

HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}
TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")


def strip_path(path):
    words = TOKEN.findall(path)
    if len(words) < 3 or words[0] not in HALF_WIDTH:
        return path, 0
    if not (words[-1].startswith("(") and words[-2].startswith("(")):
        return path, 0
    layer = words[0]
    for word in words[1:-1]:
        match = re.fullmatch(r"VIA(\d)(\d)\w*", word)
        if match:
            low, high = "M" + match.group(1), "M" + match.group(2)
            layer = high if layer == low else low
    last = words[-1].strip("()").split()
    before = words[-2].strip("()").split()
    if len(last) != 3 or last[2] != "0" or len(before) != 2:
        return path, 0
    moved = [abs(int(a) - int(b)) for a, b in zip(last[:2], before) if a != "*" and b != "*"]
    if len(moved) != 1 or moved[0] >= HALF_WIDTH[layer]:
        return path, 0

    # The stub's metal as a rectangle at its first point: the default extension there, none at its end
    half = HALF_WIDTH[layer]
    x0, y0 = int(before[0]), int(before[1])
    x1 = x0 if last[0] == "*" else int(last[0])
    y1 = y0 if last[1] == "*" else int(last[1])
    if y1 == y0:
        box = (-half, -half, x1 - x0, half) if x1 > x0 else (x1 - x0, -half, half, half)
    else:
        box = (-half, -half, half, y1 - y0) if y1 > y0 else (-half, y1 - y0, half, half)
    rect = f"{layer} ( {x0} {y0} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} ) "
    if len(words) == 3:
        return " " + rect, 1
    return path[:path.rindex("(")].rstrip() + " NEW " + rect, 1


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    pieces = re.split(r"(\+ ROUTED|\bNEW\b|;)", text[start:end])
    removed = 0
    for index in range(2, len(pieces), 2):
        if pieces[index - 1] in ("+ ROUTED", "NEW"):
            pieces[index], count = strip_path(pieces[index])
            removed += count
    with open(target, "w") as handle:
        handle.write(text[:start] + "".join(pieces) + text[end:])
    print(f"zero-extension stubs written as rectangles in the streamed DEF: {removed}")


if __name__ == "__main__":
    main()
