# ============================================================================
# eco_picture.tcl : ECO 1's cells on the routed top
# ============================================================================
# Run by openroad -gui with QT_QPA_PLATFORM=offscreen. DEF names the ECO's
# layout, LEFS the macro views, IMAGE the picture and AREA {x0 y0 x1 y1} in
# um the part shown. The cones' gates, the new registers and the delay cells
# are highlighted over the placed cells; cells that the repair of the new
# logic added keep the names of that step and are not.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_in.stall* -highlight 1

save_image -width 1200 -area $::env(AREA) \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE)
