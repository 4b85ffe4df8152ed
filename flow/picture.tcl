set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

# instances and macro outlines only, so the placement reads at a small size
read_db $build/$stage.odb
save_image -resolution 3.0 -display_option {Layers/* false} $build/reports/$stage.png
