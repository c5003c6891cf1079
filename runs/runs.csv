run,commit,level,stage,clock,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record
r01,54f81b4,vcarb_port,synth,clk_core,,,,,,19252,3070.3,,r01_first_synthesis.rst
r01,54f81b4,vcarb,synth,clk_core,,,,,,16240,2725.2,,r01_first_synthesis.rst
r01,54f81b4,vcarb_port,place,clk_core,28.5,0.0,,,,,3744.6,66.0,r01_first_synthesis.rst
r01,54f81b4,vcarb,place,clk_core,-31.9,-183.1,,,,,4793.9,68.5,r01_first_synthesis.rst
r02,a972708,vcarb_port,place,clk_core,28.5,0.0,,,,,,,r02_placement_in_ci.rst
r02,a972708,vcarb,place,clk_core,37.3,0.0,,,,,,,r02_placement_in_ci.rst
r03,02bbaed,vcarb_port,route,clk_core,31.8,0.0,-38.9,0,0,19443,4119.9,71.9,r03_first_route_and_signoff.rst
r03,02bbaed,vcarb,route,clk_core,-0.4,-0.4,10.0,0,3223,16069,4449.7,,r03_first_route_and_signoff.rst
r04,97671a7,vcarb_port,route,clk_core,26.6,0.0,-5.9,0,0,25356,4079.0,56.3,r04_clock_balance_and_clean_top.rst
r04,97671a7,vcarb,route,clk_core,85.6,0.0,9.7,0,0,33405,,,r04_clock_balance_and_clean_top.rst
r05,32c446f,vcarb_port,route,clk_core,12.5,0.0,7.5,0,0,23739,3927.2,,r05_clock_target_eco_and_boundary.rst
r05,32c446f,vcarb,route,clk_core,87.1,0.0,9.7,0,0,31267,4366.2,,r05_clock_target_eco_and_boundary.rst
r06,6f0bd9a,vcarb_port,route,clk_core,12.5,0.0,7.5,0,0,23739,3927.2,,r06_via_pads_and_flat_reference.rst
r06,6f0bd9a,vcarb,route,clk_core,44.4,0.0,6.8,0,0,32495,4463.0,,r06_via_pads_and_flat_reference.rst
r07,7f09b39,vcarb_port,route,clk_core,12.5,0.0,8.2,0,0,23750,3928.0,,r07_cell_and_hold_recovery.rst
r07,7f09b39,vcarb,route,clk_core,94.3,0.0,5.9,0,0,24241,3884.4,,r07_cell_and_hold_recovery.rst
r08,282fbb7,vcarb_port,route,clk_core,14.4,0.0,8.4,0,0,23684,3928.8,,r08_speed_grade.rst
r08,282fbb7,vcarb,route,clk_core,90.8,0.0,0.8,0,0,25361,3947.0,,r08_speed_grade.rst
r08,282fbb7,vcarb_port_1250,route,clk_core,6.4,0.0,7.6,0,0,24825,3992.3,,r08_speed_grade.rst
r08,282fbb7,vcarb_1250,route,clk_core,42.7,0.0,5.3,0,0,25321,3909.5,,r08_speed_grade.rst
r09,ad68991,vcarb_port,route,clk_core,30.3,0.0,6.9,0,0,23743,3936.9,,r09_frozen_pins_and_flat_outputs.rst
r09,ad68991,vcarb,route,clk_core,91.9,0.0,9.6,0,0,23900,3854.8,,r09_frozen_pins_and_flat_outputs.rst
r09,ad68991,vcarb_port_1250,route,clk_core,16.2,0.0,5.8,0,0,24604,3987.7,,r09_frozen_pins_and_flat_outputs.rst
r09,ad68991,vcarb_1250,route,clk_core,34.4,0.0,8.3,0,0,25164,3897.3,,r09_frozen_pins_and_flat_outputs.rst
r10,2edb293,vcarb_port,route,clk_core,19.2,0.0,7.9,0,0,24111,3984.6,,r10_spare_cells_base.rst
r10,2edb293,vcarb,route,clk_core,98.5,0.0,8.2,0,0,24141,3860.1,,r10_spare_cells_base.rst
r10,2edb293,vcarb_port_1250,route,clk_core,24.6,0.0,7.8,0,0,24880,4017.0,,r10_spare_cells_base.rst
r10,2edb293,vcarb_1250,route,clk_core,42.2,0.0,6.1,0,0,25137,3891.9,,r10_spare_cells_base.rst
r11,88a2b61,vcarb_port,route,clk_core,19.2,0.0,7.9,0,0,24111,3984.6,,r11_frozen_base.rst
r11,88a2b61,vcarb,route,clk_core,95.2,0.0,7.5,0,0,24257,3872.9,,r11_frozen_base.rst
r11,88a2b61,vcarb_port_1250,route,clk_core,24.6,0.0,7.8,0,0,24880,4017.0,,r11_frozen_base.rst
r11,88a2b61,vcarb_1250,route,clk_core,24.9,0.0,7.0,0,0,25014,3884.2,,r11_frozen_base.rst
r12,ce1e3cc,vcarb_port,route,clk_core,19.2,0.0,7.9,0,0,24111,3984.6,,r12_release_1_3.rst
r12,ce1e3cc,vcarb,route,clk_core,95.2,0.0,7.5,0,0,24257,3872.9,,r12_release_1_3.rst
r12,ce1e3cc,vcarb_eco1,eco,clk_core,95.2,0.0,7.5,0,0,24257,3872.9,,r12_release_1_3.rst
r12,ce1e3cc,vcarb_port_1250,route,clk_core,24.6,0.0,7.8,0,0,24880,4017.0,,r12_release_1_3.rst
r12,ce1e3cc,vcarb_1250,route,clk_core,24.9,0.0,7.0,0,0,25014,3884.2,,r12_release_1_3.rst
r12,ce1e3cc,vcarb_eco1_1250,eco,clk_core,24.9,0.0,7.0,0,0,25014,3884.2,,r12_release_1_3.rst
r13,ccc40e6,vcarb_port,route,clk_core,19.2,0.0,7.9,0,0,24111,3984.6,,r13_release_1_4.rst
r13,ccc40e6,vcarb,route,clk_core,87.2,0.0,9.1,0,0,25271,3963.4,,r13_release_1_4.rst
r13,ccc40e6,vcarb_port_1250,route,clk_core,24.6,0.0,7.8,0,0,24880,4017.0,,r13_release_1_4.rst
r13,ccc40e6,vcarb_1250,route,clk_core,45.3,0.0,9.5,0,0,25572,3945.0,,r13_release_1_4.rst
