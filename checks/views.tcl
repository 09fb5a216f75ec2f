# ============================================================================
# views.tcl  Read-back of one corner's hand-off views
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

set views  $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set lib_files [dict get [dict create slow_1p08V_125C $slow_lib_files fast_1p32V_m40C $fast_lib_files] $corner]

# ----------------------------------------------------------------------------
# Abstract and timing model beside the kit's and the banks' views
# ----------------------------------------------------------------------------
foreach lef $lef_files {
    read_lef $lef
}
read_lef $views/$design_name.lef

foreach lib $lib_files {
    read_liberty $lib
}
read_liberty $views/${design_name}_$corner.lib

foreach mterm [[[ord::get_db] findMaster $design_name] getMTerms] {
    puts "LEF PIN [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}

# ----------------------------------------------------------------------------
# Routed netlist, parasitics and constraints
# ----------------------------------------------------------------------------
read_verilog $views/$design_name.v
link_design $design_name
read_spef $views/${design_name}_$corner.spef

read_sdc -mode func $views/${design_name}_func.sdc
define_scene func -mode func -liberty $lib_files

set model [get_lib_cells */$design_name]
foreach pin [get_lib_pins -of_objects $model] {
    puts "LIBERTY PIN [get_full_name $pin] [get_property $pin direction]"
}
foreach arc [get_timing_edges -of_objects $model] {
    puts "ARC [[$arc from] name] [[$arc to] name] [$arc role]"
}

# A port is timed where a path of the functional mode passes it, and only
# then needs an arc in the model
foreach port [get_ports *] {
    set timed [expr {[get_property $port slack_max] ne "INF" || [get_property $port slack_min] ne "INF"}]
    puts "PORT [get_full_name $port] [get_property $port direction] [expr {$timed ? "timed" : "untimed"}]"
}

read_sdc -mode shift $views/${design_name}_shift.sdc
define_scene shift -mode shift -liberty $lib_files

report_parasitic_annotation -report_unannotated
puts "VIEWS READ END"
