set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build/$stage.odb
write_def $build/$stage.def
