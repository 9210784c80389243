# Layout picture of one stage, drawn by OpenROAD from the stage's DEF

set level $::env(FLOW_LEVEL)
set stage $::env(PICTURE_STAGE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*P_*x32_c2_bm_bist.lef] {
  read_lef $lef
}
if {$level eq "prd_top"} {
  read_lef build/prd_ant/abstract/prd_ant.lef
}
if {[info exists ::env(FLOW_BUILD)]} {
  read_def $::env(FLOW_BUILD)/$stage.def
} else {
  read_def build/$level/$stage.def
}

# Supply wires hide the cells at this scale. Cells under a pixel are not
# drawn, hence the fixed scale.
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} $::env(PICTURE_FILE)
