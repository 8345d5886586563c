import copy

import srif_fp as fp

# REGISTER MAP
ID = 0x00
CMD = 0x01
STATUS = 0x02
IRQ = 0x03
CYCLES = 0x04
IRQ_MASK = 0x05
MAP = 0x40
MAP_ENTRIES = 63
ID_VALUE = 0x53524946

# Release 1.0 (levels srif and srif_vt) has no IRQ_MASK; 1.1 adds it.
RELEASES = ("1.0", "1.1")

# OPCODES
CLEAR = 1
APPEND = 2
RETRI = 3
REORDER = 4
READ = 5

# RESULT CODES
OK = 0
INPUT = 1
FRAMING = 2
OVERFLOW = 3
RANGE = 4

# REFUSAL CODES
BUSY = 1
OPCODE = 2
PARAM = 3
INVALID = 4
STACK = 5
MAPLOCK = 6

ROWS = 64
COLUMNS = 64
RESIDUAL = 63
ZERO_CODE = 63
WORDS = 16
STATUS_RESET = 0x00000004

POSITIVE_ZERO = fp.POSITIVE_ZERO
NEGATIVE_ZERO = fp.NEGATIVE_ZERO


def command_word(opcode, n=0, m=0):
    return (n & 0x3F) << 8 | (m & 0x7F) << 16 | (opcode & 0xF)


def clear(n):
    return command_word(CLEAR, n=n)


def append(m):
    return command_word(APPEND, m=m)


def retri():
    return command_word(RETRI)


def reorder(n_map, k):
    return command_word(REORDER, n=n_map, m=k)


def read():
    return command_word(READ)


def row_to_words(row):
    return [sum(row[4 * q + x] << (32 * x) for x in range(4)) for q in range(WORDS)]


def row_beats(rows):
    """Beats of whole rows with rin_last on beat 15 of each, as (data, last) pairs."""
    return [(word, q == WORDS - 1) for row in rows for q, word in enumerate(row_to_words(row))]


def status_word(busy, valid, result, refusal, m, n):
    return int(busy) | int(valid) << 2 | result << 4 | refusal << 8 | m << 12 | n << 20


def skipped_retri_cycles(n, m, lanes):
    """CYCLES of a RETRI in which every reflection is skipped, None where the specification gives no figure."""
    if lanes != 4:
        return None
    slots = max(-(-m // lanes), 5)
    return 6 + sum(80 + 4 * slots + j % 4 for j in range(n))


class Abort(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def checked(outcome):
    bits, flags = outcome
    if flags.overflow or flags.invalid:
        raise Abort(OVERFLOW)
    if flags.divide_by_zero:
        raise Abort(RANGE)
    return bits


class Reflector:
    """Householder reflections in the order of the lanes, reduction and scalar unit."""

    def __init__(self, lanes):
        if lanes not in (3, 4, 5):
            raise ValueError("LANES must be 3, 4 or 5")
        self.lanes = lanes

    def reduce(self, partials):
        def add(x, y):
            return checked(fp.add(x, y))
        if self.lanes == 3:
            return add(add(partials[0], partials[1]), partials[2])
        if self.lanes == 4:
            return add(add(partials[0], partials[1]), add(partials[2], partials[3]))
        return add(add(add(partials[0], partials[1]), add(partials[2], partials[3])), partials[4])

    def column_sum(self, stack, m, j, c):
        partials = [NEGATIVE_ZERO] * self.lanes
        for r in range(m):
            lane = r % self.lanes
            partials[lane] = checked(fp.fma(stack[r][j], stack[r][c], partials[lane]))
        return self.reduce(partials)

    def reflect(self, row, stack, m, j):
        """Reflection j on factor row `row` and stack rows 0 to m-1, in place."""
        total = self.column_sum(stack, m, j, j)
        if total & 0x7FFFFFFF == 0:
            return False

        # scalar unit
        diagonal = row[j]
        s = checked(fp.fma(diagonal, diagonal, total))
        norm = checked(fp.sqrt(s))
        alpha = (norm & 0x7FFFFFFF) | ((diagonal >> 31) ^ 1) << 31
        v0 = checked(fp.fma(alpha, fp.MINUS_ONE, diagonal))
        d = checked(fp.mul(alpha, v0))
        if d & 0x7FFFFFFF == 0:
            raise Abort(RANGE)
        scale = checked(fp.div(fp.ONE, d))
        if scale & 0x7FFFFFFF == 0:
            raise Abort(RANGE)

        # dot products and t
        t = {}
        for c in range(j + 1, COLUMNS):
            dot = self.column_sum(stack, m, j, c)
            w = checked(fp.fma(v0, row[c], dot))
            t[c] = checked(fp.mul(w, scale))

        # row updates
        for r in range(m):
            target = stack[r]
            pivot = target[j]
            for c in range(j + 1, COLUMNS):
                target[c] = checked(fp.fma(pivot, t[c], target[c]))
            target[j] = POSITIVE_ZERO
        for c in range(j + 1, COLUMNS):
            row[c] = checked(fp.fma(v0, t[c], row[c]))
        row[j] = alpha
        return True


def zero_matrix():
    return [[POSITIVE_ZERO] * COLUMNS for _ in range(ROWS)]


class SrifModel:
    def __init__(self, lanes=4, release="1.0"):
        if release not in RELEASES:
            raise ValueError("release %s is not one of %s" % (release, ", ".join(RELEASES)))
        self.reflector = Reflector(lanes)
        self.lanes = lanes
        self.release = release
        self.reset_core()

    # RESETS

    def reset_core(self):
        self.factor = zero_matrix()
        self.stack = zero_matrix()
        self.n = 0
        self.m = 0
        self.valid = True
        self.map = list(range(MAP_ENTRIES))
        self.result = OK
        self.refusal = 0
        self.pending = False
        self.mask = False
        self.count = 0
        self.cycles = 0
        self.running = None
        self.output = []

    def reset_cfg(self):
        """The core domain, and so the model, is unaffected. MASK stays as it is."""

    # REGISTER PORT

    @property
    def busy(self):
        return self.running is not None

    @property
    def has_mask(self):
        return self.release != "1.0"

    @property
    def irq_level(self):
        """What irq_done shows once the crossing has settled."""
        return self.pending and not self.mask

    def status(self):
        return status_word(self.busy, self.valid, self.result, self.refusal, self.m, self.n)

    def read_register(self, address):
        """Register value; CYCLES is None after a command whose duration the specification leaves open."""
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        if address == IRQ:
            return int(self.pending) | self.count << 8
        if address == CYCLES:
            return self.cycles
        if address == IRQ_MASK and self.has_mask:
            return int(self.mask)
        if MAP <= address < MAP + MAP_ENTRIES:
            return self.map[address - MAP]
        return 0

    def write_register(self, address, data, beats=None):
        """Perform a register write. Returns the refusal code, 0 if none.

        An APPEND takes its m x 16 beats from `beats`, a list of (data, last).
        An accepted command stays running until complete() is called.
        """
        if address == CMD:
            return self.command(data, beats)
        if address == IRQ:
            if data & 1:
                self.pending = False
            return 0
        if address == IRQ_MASK and self.has_mask:
            self.mask = bool(data & 1)
            return 0
        if MAP <= address < MAP + MAP_ENTRIES:
            if self.running is not None and self.running[0] == REORDER:
                self.refusal = MAPLOCK
                return MAPLOCK
            self.map[address - MAP] = data & 0x3F
        return 0

    def complete(self):
        """Completion of the running command."""
        opcode, outcome = self.running
        self.running = None
        for name, value in outcome.items():
            setattr(self, name, value)
        self.pending = True
        self.count = (self.count + 1) & 0xFF

    def run(self, word, beats=None):
        """Write a command and complete it; returns the refusal code."""
        refusal = self.write_register(CMD, word, beats)
        if refusal == 0:
            self.complete()
        return refusal

    # COMMANDS

    def refusal_for(self, opcode, n_field, m_field):
        if self.running is not None:
            return BUSY
        if opcode not in (CLEAR, APPEND, RETRI, REORDER, READ):
            return OPCODE
        if opcode == APPEND and (m_field == 0 or self.m + m_field > ROWS):
            return PARAM
        if opcode == REORDER and m_field > n_field:
            return PARAM
        if opcode in (RETRI, REORDER, READ) and not self.valid:
            return INVALID
        if opcode == REORDER and self.m != 0:
            return STACK
        return 0

    def command(self, word, beats):
        opcode = word & 0xF
        n_field = word >> 8 & 0x3F
        m_field = word >> 16 & 0x7F
        refusal = self.refusal_for(opcode, n_field, m_field)
        if refusal:
            self.refusal = refusal
            return refusal
        self.refusal = 0
        self.output = []

        if opcode == CLEAR:
            self.factor = zero_matrix()
            self.stack = zero_matrix()
            outcome = {"n": n_field, "m": 0, "valid": True, "result": OK}
        elif opcode == APPEND:
            outcome = self.append(m_field, beats)
        elif opcode == RETRI:
            outcome = self.retriangulate()
        elif opcode == REORDER:
            outcome = self.reorder(n_field, m_field)
        else:
            self.output = [word for row in self.factor[:self.n] for word in row_to_words(row)]
            outcome = {"result": OK}
        outcome.setdefault("cycles", None)
        self.running = (opcode, outcome)
        return 0

    def append(self, rows, beats):
        if beats is None or len(beats) != rows * WORDS:
            raise ValueError("APPEND %d needs %d beats" % (rows, rows * WORDS))
        error = OK
        for index, (data, last) in enumerate(beats):
            row = self.m + index // WORDS
            q = index % WORDS
            values = [(data >> (32 * x)) & 0xFFFFFFFF for x in range(4)]
            if error == OK and any(fp.is_nan_or_inf(value) for value in values):
                error = INPUT
            if error == OK and bool(last) != (q == WORDS - 1):
                error = FRAMING
            if error == OK:
                for x, value in enumerate(values):
                    self.stack[row][4 * q + x] = value & 0x80000000 if fp.is_zero(value) else value
        if error != OK:
            return {"m": 0, "result": error}
        return {"m": self.m + rows, "result": OK}

    def abort(self, code):
        return {"m": 0, "valid": False, "result": code}

    def retriangulate(self):
        reflected = False
        try:
            if self.m:
                for j in range(self.n):
                    reflected |= self.reflector.reflect(self.factor[j], self.stack, self.m, j)
        except Abort as error:
            return self.abort(error.code)
        cycles = None if reflected else skipped_retri_cycles(self.n, self.m, self.lanes)
        return {"m": 0, "result": OK, "cycles": cycles}

    def reorder(self, n_map, k):
        # gather
        columns = list(self.map[:n_map])
        for i in range(self.n):
            old = self.factor[i]
            new = [POSITIVE_ZERO] * COLUMNS
            for j, source in enumerate(columns):
                if source != ZERO_CODE:
                    new[j] = old[source]
            new[RESIDUAL] = old[RESIDUAL]
            self.stack[i] = new
        rows = self.n
        self.factor = zero_matrix()

        # reflections over the stack, factor taken as zero
        try:
            for j in range(n_map):
                row = [POSITIVE_ZERO] * COLUMNS
                if rows:
                    self.reflector.reflect(row, self.stack, rows, j)
                if j >= k:
                    shifted = row[k:RESIDUAL] + [POSITIVE_ZERO] * k + [row[RESIDUAL]]
                    self.factor[j - k] = shifted
        except Abort as error:
            return self.abort(error.code)
        return {"n": n_map - k, "m": 0, "result": OK}

    # CONVENIENCE

    def factor_words(self):
        return [word for row in self.factor[:self.n] for word in row_to_words(row)]

    def snapshot(self):
        return copy.deepcopy(self)
