# LIBRARIES OF ONE CORNER
# setup.tcl loads both corners, so the libraries of the one modelled here are named
# again. The standard cells are the platform's copy of the kit's Liberty, which sign-off
# and the ECO time the block with (the kit's own files are a later revision). The SRAMs
# are the kit's files: the platform's copies misstate the output capacitance limit.
set corner $::env(HANDOFF_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "no corner named $corner"
  }
}
define_corners $corner
read_liberty $lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# DATABASE
set views $::env(HANDOFF_DIR)
read_db $::env(FLOW_DIR)/6_final.odb
read_spef $views/vdsp_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_WORK)/func_model.sdc

# MODEL
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name vdsp -cell_name vdsp $views/vdsp_$corner.lib.tmp

# SUPPLY PINS
# The model lists VDD and VSS as plain inputs. They are made supply pins at the corner's
# voltage, so that the chip does not take them for signals.
set file [open $views/vdsp_$corner.lib.tmp]
set model [read $file]
close $file
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $model -> voltage]} {
  error "the model of corner $corner has no nominal voltage"
}
set model [regsub {\n  nom_voltage[^\n]*\n} $model "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set plain "    pin(\"$pin\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply "    pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }\n"
  if {[string first $plain $model] < 0} {
    error "the model of corner $corner lists $pin in an unknown form"
  }
  set model [string map [list $plain $supply] $model]
}
# ARC ORDER
# write_timing_model lists the arcs of a pin in an order that changes from run to run
# (cfg_rst_n's two setup arcs, for one). Each pin's arcs are sorted, so that every build
# writes the same model.
set ordered {}
set arcs {}
set arc {}
foreach line [split $model \n] {
  if {$arc ne {}} {
    lappend arc $line
    if {$line eq "      \}"} {
      lappend arcs [join $arc \n]
      set arc {}
    }
    continue
  }
  if {$line eq "      timing() \{"} {
    set arc [list $line]
    continue
  }
  if {$arcs ne {}} {
    lappend ordered {*}[lsort $arcs]
    set arcs {}
  }
  lappend ordered $line
}
if {$arc ne {} || $arcs ne {}} {
  error "the model of corner $corner ends inside a timing group"
}
set model [join $ordered \n]

set file [open $views/vdsp_$corner.lib.tmp w]
puts -nonewline $file $model
close $file
file rename -force $views/vdsp_$corner.lib.tmp $views/vdsp_$corner.lib
