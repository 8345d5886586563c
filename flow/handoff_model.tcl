set final $::env(SRIF_HANDOFF_FROM)
set out $::env(SRIF_HANDOFF)
set work $::env(SRIF_HANDOFF_WORK)
set suffix $::env(SRIF_CORNER)
set_thread_count $::env(SRIF_THREADS)
set kit $::env(FLOW_HOME)/platforms/asap7
read_db $final/final.odb

# ONE CORNER
# With a second corner loaded, write_timing_model gives the fast model the slow corner's clock-to-output, so each
# model is written in a session of its own.
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib

# EXTRACTED DATABASE IN FUNCTIONAL MODE
read_spef $final/srif_func.spef
tee -variable messages [list read_sdc $work/srif_func_model.sdc]
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $messages]} {
  error "srif_func_model.sdc names objects that do not exist"
}

# MODEL
set name srif_[string tolower $suffix]
write_timing_model -library_name $name -cell_name srif $out/$name.lib

# SUPPLY PINS
# write_timing_model gives VDD and VSS as plain input pins. They become supply pins at the corner's voltage.
set path $out/$name.lib
set in [open $path]
set text [read $in]
close $in
if {![regexp {\n  nom_voltage\s*: ([0-9.]+);\n} $text -> voltage]} {
  error "$path has no nominal voltage"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set plain "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  if {[string first $plain $text] < 0} {
    error "$path has no plain pin $net"
  }
  set text [string map [list $plain "    pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : $net;\n    }\n"] $text]
}
regsub {\n  nom_voltage\s*: [0-9.]+;\n} $text "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set model [open $path w]
puts -nonewline $model $text
close $model
