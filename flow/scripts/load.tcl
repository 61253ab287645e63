# libraries, database and the level's settings, shared by every stage

set_thread_count 4

set project_dir $::env(PROJECT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build_dir $project_dir/build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Liberty in the flavours that synthesis used
# LVT comes first. Only the slow corner is read unless the stage names
# another, or sets corners for repair at the slow and the fast corner.
if {![info exists corner]} {
  set corner SS
}
if {[info exists corners]} {
  define_corners {*}[lmap name $corners {dict get {SS slow TT typical FF fast} $name}]
}
foreach library_corner [expr {[info exists corners] ? $corners : [list $corner]}] {
  set corner_flag {}
  if {[info exists corners]} {
    set corner_flag [list -corner [dict get {SS slow TT typical FF fast} $library_corner]]
  }
  foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${library_corner}_nldm_2*.lib*]] {
      read_liberty {*}$corner_flag $lib
    }
  }
}

read_db $::env(STAGE_INPUT)

# A level may repair slew with a margin inside the Liberty limit.
set slew_margin 0
source $project_dir/flow/$design.tcl

# wire parasitics before extraction
source $platform_dir/setRC.tcl
