run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
port-synth-1,tsch_port,synthesis,1,0,,,,5260.2,tsch_port_synth.rst
port-synth-2,tsch_port,synthesis,3,0,,,,5148.6,tsch_port_synth.rst
port-place-1,tsch_port,placement,111.2,0,18.3,0.098,,6231.4,tsch_port_place.rst
port-synth-3,tsch_port,synthesis,4,0,,,,4461.4,tsch_port_synth.rst
port-place-2,tsch_port,placement,151.4,0,20.2,0.0996,,5391.5,tsch_port_place.rst
top-floorplan-1,cresset_tsch,floorplan,,,,,,,cresset_tsch_floorplan.rst
top-floorplan-2,cresset_tsch,floorplan,,,,,,,cresset_tsch_floorplan.rst
top-floorplan-3,cresset_tsch,floorplan,,,,,,,cresset_tsch_floorplan.rst
top-place-1,cresset_tsch,placement,,,,,,,cresset_tsch_place.rst
top-place-2,cresset_tsch,placement,-99.8,,,,,12487.0,cresset_tsch_place.rst
top-place-3,cresset_tsch,placement,83.1,0,40.6,,,11914.0,cresset_tsch_place.rst
top-place-4,cresset_tsch,placement,105.0,0,46.1,,,11426.1,cresset_tsch_place.rst
top-place-5,cresset_tsch,placement,58.9,0,45.3,0.0983,,12335.2,cresset_tsch_place.rst
top-place-6,cresset_tsch,placement,78.1,0,50.2,0.0942,,11492.9,cresset_tsch_place.rst
top-place-7,cresset_tsch,placement,107.5,0,50.9,0.0925,,11765.1,cresset_tsch_place.rst
top-place-8,cresset_tsch,placement,76.9,0,54.7,0.0958,,12062.2,cresset_tsch_place.rst
top-place-9,cresset_tsch,placement,71.2,0,56.4,0.0927,,11293.4,cresset_tsch_place.rst
port-cts-1,tsch_port,clock tree,26.5,0,6.1,,,,tsch_port_cts.rst
port-cts-2,tsch_port,clock tree,165.9,0,-55.4,,,,tsch_port_cts.rst
port-cts-3,tsch_port,clock tree,165.9,0,6.1,,,,tsch_port_cts.rst
port-route-1,tsch_port,detailed route,167.1,0,5.6,0,0,,tsch_port_route.rst
port-slack-1,tsch_port,sign-off slack,173.0,-308.3,-10.5,0,,,tsch_port_route.rst
port-cts-4,tsch_port,clock tree,137.0,0,6.1,,,,tsch_port_cts.rst
port-cts-5,tsch_port,clock tree,137.0,0,6.1,,,5603.3,tsch_port_cts.rst
port-route-2,tsch_port,detailed route,139.3,0,6.6,0,0,5639.0,tsch_port_route.rst
port-slack-2,tsch_port,sign-off slack,144.3,0,6.4,0,0,5639.0,tsch_port_route.rst
port-signoff-1,tsch_port,sign-off,144.3,0,6.4,0,0,5639.0,tsch_port_route.rst
port-signoff-2,tsch_port,sign-off,144.3,0,6.4,0,0,5639.0,tsch_port_route.rst
top-grt-1,cresset_tsch,global route,,,,11675,,,cresset_tsch_route.rst
top-slack-1,cresset_tsch,sign-off slack,18.0,0,-58.8,0,0,,cresset_tsch_route.rst
top-route-1,cresset_tsch,final,-1.0,,11.8,0,0,13729.1,cresset_tsch_route.rst
port-gatesim-1,tsch_port,sign-off gatesim,,,,,,5639.0,tsch_port_route.rst
top-signoff-1,cresset_tsch,sign-off,-22.9,-125.7,-20.1,0,0,13729.1,cresset_tsch_route.rst
top-slack-2,cresset_tsch,sign-off slack,-13.6,-13.6,-12.4,0,0,,cresset_tsch_route.rst
port-route-3,tsch_port,sign-off slack,149.3,0,4.1,0,0,,cresset_tsch_closure.rst
top-route-3,cresset_tsch,sign-off slack,,,-19.7,0,0,,cresset_tsch_closure.rst
top-route-4,cresset_tsch,sign-off slack,,0,,0,0,,cresset_tsch_closure.rst
port-route-4,tsch_port,sign-off clocks,,,,0,0,,cresset_tsch_closure.rst
port-route-5,tsch_port,sign-off,158.2,0,5.6,0,0,5713.9,cresset_tsch_closure.rst
top-route-5,cresset_tsch,sign-off slack and electrical,,0,,0,0,,cresset_tsch_closure.rst
top-route-6,cresset_tsch,sign-off,15.1,0,6.5,0,0,12333.5,cresset_tsch_closure.rst
port-place-3,tsch_port,placement,60.1,0,36.5,0.0997,,5981.3,clock_entry.rst
top-route-7,cresset_tsch,sign-off slack electrical clocks,0.9,0,8.3,0,0,,clock_entry.rst
port-cts-6,tsch_port,clock tree,119.2,0,6.2,,,5593.8,tsch_port_hold.rst
port-cts-7,tsch_port,clock tree,119.2,0,6.2,,,5561.3,tsch_port_hold.rst
port-cts-8,tsch_port,clock tree,119.2,0,6.2,,,,tsch_port_hold.rst
port-route-6,tsch_port,detailed route,144.5,0,6.0,0,0,5595.2,tsch_port_hold.rst
port-route-7,tsch_port,sign-off,113.5,0,7.2,0,0,6170.8,tsch_port_hold.rst
port-route-8,tsch_port,sign-off,117.9,0,8.2,0,0,6170.3,tsch_port_hold.rst
port-route-9,tsch_port,sign-off,151.4,0,5.3,0,0,5585.6,tsch_port_hold.rst
port-route-10,tsch_port,detailed route,150.7,0,6.3,0,0,5601.4,tsch_port_hold.rst
port-route-11,tsch_port,detailed route,175.3,0,9.5,0,0,5617.1,tsch_port_hold.rst
port-route-12,tsch_port,sign-off,174.2,0,5.7,0,0,5531.8,tsch_port_hold.rst
port-route-13,tsch_port,sign-off,174.1,0,7.4,0,0,5514.9,tsch_port_hold.rst
closing-1-port,tsch_port,sign-off,151.8,0,8.5,0,0,5642.3,closing_run.rst
closing-1-top,cresset_tsch,sign-off,13.9,0,11.3,0,0,,closing_run.rst
final-1-port,tsch_port,sign-off (gatesim timed out),147.7,0,8.1,0,0,,closing_run.rst
port-route-14,tsch_port,sign-off,150.2,0,7.5,0,0,5538.0,tsch_port_hold.rst
port-route-15,tsch_port,sign-off,149.4,0,4.0,0,0,5506.1,tsch_port_hold.rst
port-route-16,tsch_port,sign-off,149.4,0,4.8,0,0,5507.3,tsch_port_hold.rst
top-route-8,cresset_tsch,eco (flow timing),10.5,,8.0,,0,,flat_hold_and_skew.rst
top-route-9,cresset_tsch,eco (flow timing),6.5,,10.2,,0,,flat_hold_and_skew.rst
both-route-10,cresset_tsch,eco (flow timing),-16.9,,6.0,,0,,flat_hold_and_skew.rst
top-route-11,cresset_tsch,eco (flow timing),26.7,,6.0,,0,,flat_hold_and_skew.rst
port-route-17,tsch_port,eco (flow timing),129.9,,8.1,,0,,flat_hold_and_skew.rst
closing-2-port,tsch_port,sign-off,130.5,0,7.3,0,0,5480.2,closing_run_2.rst
closing-2-top,cresset_tsch,sign-off,25.5,0,6.0,0,0,12671.2,closing_run_2.rst
closing-3-port,tsch_port,sign-off,130.5,0,7.3,0,0,5480.2,closing_run_3.rst
closing-3-top,cresset_tsch,sign-off,25.5,0,6.0,0,0,12671.2,closing_run_3.rst
hold-1,cresset_tsch,eco (flow timing),24.8,,6.1,,0,,top_hold_repair.rst
hold-2,cresset_tsch,eco (flow timing),24.9,,6.1,,0,,top_hold_repair.rst
hold-3,cresset_tsch,eco (flow timing),25.9,,4.9,,0,,top_hold_repair.rst
hold-4,cresset_tsch,eco (flow timing),25.9,,4.9,,0,,top_hold_repair.rst
hold-4-signoff,cresset_tsch,sign-off (slack and electrical only),26.0,0,6.0,,,,top_hold_repair.rst
egr-1,tsch_port,eco (flow timing),133.6,,8.1,,0,,tsch_port_hold.rst
egr-1-top,cresset_tsch,eco (flow timing),25.3,,6.1,,0,,tsch_port_hold.rst
scan-order-1,cresset_tsch,eco (flow timing),24.8,,6.1,,0,,top_hold_repair.rst
closing-4-port,tsch_port,sign-off,134.1,0,7.5,0,0,5469.1,closing_run_4.rst
closing-5-port,tsch_port,sign-off,134.1,0,7.5,0,0,5469.1,closing_run_4.rst
closing-5-top,cresset_tsch,sign-off,25.7,0,6.1,0,0,12442.5,closing_run_4.rst
so-port-slack,tsch_port,sign-off slack,134.1,0,7.5,,,,closing_run_4.rst
so-top-slack,cresset_tsch,sign-off slack,25.7,0,6.1,,,,closing_run_4.rst
power-1,cresset_tsch,idle power,,,,,,,power.rst
area-1a,tsch_port,sign-off,36.5,0,7.8,0,0,5411.2,tsch_port_area.rst
area-1,tsch_port,sign-off,166.8,0,7.3,0,0,5457.8,tsch_port_area.rst
area-2,tsch_port,sign-off,169.3,0,7.4,0,0,5261.9,tsch_port_area.rst
area-3,tsch_port,sign-off,61.9,0,7.8,0,0,5200.8,tsch_port_area.rst
area-4,tsch_port,sign-off slack,46.7,0,5.9,,0,5203.3,tsch_port_area.rst
cause-1,cresset_tsch,sign-off slack,25.1,0,6.1,,0,11809.3,top_hold_causes.rst
cause-2,cresset_tsch,eco (flow timing),26.6,,6.0,,0,12171.7,top_hold_causes.rst
cause-3,cresset_tsch,eco (flow timing),3.9,,6.0,,0,13245.2,top_hold_causes.rst
cause-4,cresset_tsch,sign-off slack,26.2,0,6.1,,0,11809.5,top_hold_causes.rst
cause-5,cresset_tsch,sign-off slack,24.8,0,6.0,,0,11811.7,top_hold_causes.rst
cause-6,cresset_tsch,sign-off slack,26.6,0,6.1,,0,11690.9,top_hold_causes.rst
cause-7,cresset_tsch,sign-off slack,26.2,0,6.1,,0,11694.9,top_hold_causes.rst
recover-1-top,cresset_tsch,sign-off slack,26.3,0,6.0,,0,12086.5,recovery_runs.rst
recover-2-port,tsch_port,sign-off slack,97.7,0,6.4,,0,5200.8,recovery_runs.rst
recover-2-top,cresset_tsch,sign-off slack,26.8,0,6.0,,0,12721.2,recovery_runs.rst
recover-3-top,cresset_tsch,sign-off slack,5.7,0,6.0,,0,12665.3,recovery_runs.rst
recover-4-top,cresset_tsch,eco (flow timing),26.0,,6.1,,0,,recovery_runs.rst
power-3,cresset_tsch,idle power,,,,,,,power.rst
closing-6-port,tsch_port,sign-off release (gatesim failed),97.7,0,6.4,0,0,5200.8,recovery_runs.rst
mend-1-port,tsch_port,sign-off,69.3,0,7.4,0,0,5225.4,mend_runs.rst
mend-1-top,cresset_tsch,sign-off (drc and mutants failed),14.4,0,5.5,,1,12978.8,mend_runs.rst
mend-2-top,cresset_tsch,eco (flow timing; 483 router markers; not kept),21.8,,6.0,,483,,mend_runs.rst
mend-3-top,cresset_tsch,sign-off partial (lvs open; not kept),,,,,,,mend_runs.rst
mend-4-port,tsch_port,sign-off,69.3,0,7.4,0,0,5225.4,mend_runs.rst
mend-4-top,cresset_tsch,sign-off (drc failed),14.4,0,5.5,,1,12978.8,mend_runs.rst
mend-5-port,tsch_port,sign-off (record failed on the old core area only),68.8,0,4.2,0,0,5222.7,mend_runs.rst
mend-5-top,cresset_tsch,eco (flow timing; 2321 router markers; not kept),-11.1,,,,2321,,mend_runs.rst
mend-6-top,cresset_tsch,eco (flow timing; full routes; not kept),-71.8,,5.6,,0,,mend_runs.rst
mend-7-top,cresset_tsch,eco (flow timing; six rounds; not kept),-26.1,,-24.7,,0,,mend_runs.rst
mend-8-top,cresset_tsch,closing stage (698 router markers; not kept),-31.4,,0.8,,698,,mend_runs.rst
mend-9-top,cresset_tsch,sign-off (clocks failed: clock slew at TT),10.7,0,3.4,,0,12856.4,mend_runs.rst
mend-10-port,tsch_port,downsize (flow timing; trial on mend-5; not kept),54.4,,7.9,,0,,mend_runs_2.rst
mend-10-top,cresset_tsch,closing stage (flow timing; trial on mend-9's placement; not kept),25.2,,6.0,,0,,mend_runs_2.rst
mend-11-port,tsch_port,sign-off,146.1,0,8.2,0,0,5260.7,mend_runs_2.rst
mend-11-top,cresset_tsch,sign-off,29.0,0,5.9,,0,11858.9,mend_runs_2.rst
