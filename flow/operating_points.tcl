# Input slews and output loads of every placed cell at the typical corner, for the corner derates of the memories

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TYP_LIB_FILES) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)

read_spef $::env(CHECK_SPEF)
set ::env(TIMING_CORNER) TT
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# One row a pin: slew in ps at inputs, net load in fF at outputs
set scene [sta::cmd_scene]
set out [open $::env(POINTS_OUT) w]
puts $out "instance\tmaster\tpin\tdirection\tvalue"
foreach inst [get_cells -hier *] {
  set master [get_property $inst ref_name]
  foreach pin [get_pins -quiet -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    switch [get_property $pin direction] {
      input {
        puts $out "[get_full_name $inst]\t$master\t$name\tinput\t[get_property $pin slew_max]"
      }
      output {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {{} NULL}} {
          puts $out "[get_full_name $inst]\t$master\t$name\toutput\t[expr {[$net capacitance $scene max] * 1e15}]"
        }
      }
    }
  }
}
close $out
