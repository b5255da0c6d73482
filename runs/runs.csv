run,stage reached,mode,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),record
placed_01,legal placement after global placement,func_A,-860.9,-3411.1,14.3,0.099 density,not routed,16536 (cells 5591),runs/placed_01.rst
placed_01,legal placement after global placement,func_B,-860.9,-2927.7,14.3,0.099 density,not routed,16536 (cells 5591),runs/placed_01.rst
cts_trial_01,clock tree trial,func_A,-1033.9,-4732.1,-23.1,0.099 density,not routed,16536 (cells 5591) before tree buffers,runs/cts_trial_01.rst
cts_trial_01,clock tree trial,func_B,-1033.9,-3607.4,-25.2,0.099 density,not routed,16536 (cells 5591) before tree buffers,runs/cts_trial_01.rst
cts_trial_01,clock tree trial,flow,-54.7,-1124.7,-25.3,0.099 density,not routed,16536 (cells 5591) before tree buffers,runs/cts_trial_01.rst
placed_02,legal placement after global placement,func_A,-2.6,-2.6,12.9,0.099 density,not routed,16357 (L 53.4%),runs/placed_02.rst
placed_02,legal placement after global placement,func_B,391.3,0.0,12.9,0.099 density,not routed,16357 (L 53.4%),runs/placed_02.rst
cts_01,clock trees with the macro clock pins taken off and put back,func_A,-184.2,,-212.0,not routed,not routed,before repair,runs/cts_01.rst
cts_01,clock trees with the macro clock pins on their gates,func_A,-28.4,,-27.0,not routed,not routed,before repair,runs/cts_01.rst
route_01,detailed route stopped: 2822 macro pins off the M4 tracks,flow,,,,0,not routed,,runs/route_01.rst
route_01,detailed route with the macros on the tracks and bank groups apart,flow,,,,0,0,,runs/route_01.rst
layout_01,GDS (layout 1 on a scratch build),all modes,35.1,0.0,-0.3,0,0,5573 (cells),runs/layout_01.rst
layout_01,GDS (layout 2 on a scratch build),all modes,35.7,0.0,9.4,0,0,,runs/layout_01.rst
signoff_01,GDS and whole sign-off: SIGNOFF PASS,func_A,35.7,0.0,10.2,0,0,5601 (cells; L 54.2%),runs/signoff_01.rst
signoff_01,GDS and whole sign-off: SIGNOFF PASS,func_B,358.5,0.0,10.2,0,0,5601 (cells; L 54.2%),runs/signoff_01.rst
signoff_01,GDS and whole sign-off: SIGNOFF PASS,shift,580.8,0.0,10.2,0,0,5601 (cells; L 54.2%),runs/signoff_01.rst
signoff_02,GDS and whole sign-off from a clean checkout (LANES 2): SIGNOFF PASS,func_A,31.5,0.0,9.1,0,0,6979 (cells; L 54.1%),runs/signoff_02.rst
signoff_02,GDS and whole sign-off from a clean checkout (LANES 2): SIGNOFF PASS,func_B,279.0,0.0,9.1,0,0,6979 (cells; L 54.1%),runs/signoff_02.rst
signoff_02,GDS and whole sign-off from a clean checkout (LANES 2): SIGNOFF PASS,shift,568.6,0.0,9.1,0,0,6979 (cells; L 54.1%),runs/signoff_02.rst
signoff_03,GDS and whole sign-off from a clean checkout (ECO hold margin 15 ps): SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/signoff_03.rst
signoff_03,GDS and whole sign-off from a clean checkout (ECO hold margin 15 ps): SIGNOFF PASS,func_B,281.4,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/signoff_03.rst
signoff_03,GDS and whole sign-off from a clean checkout (ECO hold margin 15 ps): SIGNOFF PASS,shift,568.4,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/signoff_03.rst
signoff_04,GDS and whole sign-off with faults and goals from a clean checkout (recorded): SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/signoff_04.rst
signoff_04,GDS and whole sign-off with faults and goals from a clean checkout (recorded): SIGNOFF PASS,func_B,281.4,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/signoff_04.rst
signoff_04,GDS and whole sign-off with faults and goals from a clean checkout (recorded): SIGNOFF PASS,shift,568.4,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/signoff_04.rst
release_1.0,release run at 084238b (--release): SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/release_1.0.rst
release_1.0,release run at eca4441 (--release; tagged v1.0): SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/release_1.0.rst
release_1.0,release run at eca4441 (--release; tagged v1.0): SIGNOFF PASS,func_B,281.4,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/release_1.0.rst
release_1.0,release run at eca4441 (--release; tagged v1.0): SIGNOFF PASS,shift,568.4,0.0,17.1,0,0,7048 (cells; L 54.4%),runs/release_1.0.rst
eco1_01,ECO 1 on the released routed database: 28 cells added; signoff iqc_eco1 --record SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,7050 (cells; L 54.4%),runs/eco1_01.rst
fast_place_01,grade: legal placement with the release's flow at 813.8 ps,func_A,-78.7,-1836.0,10.3,not routed,not routed,46165 (synthesized cells),runs/fast_place_01.rst
fast_place_01,grade: legal placement with the release's flow at 813.8 ps,func_B,308.8,0.0,10.3,not routed,not routed,46165 (synthesized cells),runs/fast_place_01.rst
fast_place_02,grade: placement with setup repair and the port buffers kept,func_A,-4.3,-20.7,10.6,not routed,not routed,46147 (synthesized cells),runs/fast_place_02.rst
fast_place_02,grade: placement with setup repair and the port buffers kept,func_B,312.8,0.0,10.6,not routed,not routed,46147 (synthesized cells),runs/fast_place_02.rst
fast_layout_01,grade: GDS and whole sign-off: SIGNOFF FAIL (port buffer; heldclock),func_A,22.0,0.0,17.7,0,0,,runs/fast_layout_01.rst
fast_layout_02,grade: GDS and whole sign-off (recorded): SIGNOFF OPEN (heldclock pending),func_A,22.4,0.0,17.6,0,0,52360 (placed cells; L 55.1%),runs/fast_layout_02.rst
fast_layout_02,grade: GDS and whole sign-off (recorded): SIGNOFF OPEN (heldclock pending),func_B,204.2,0.0,17.6,0,0,52360 (placed cells; L 55.1%),runs/fast_layout_02.rst
fast_layout_02,grade: GDS and whole sign-off (recorded): SIGNOFF OPEN (heldclock pending),shift,449.7,0.0,17.6,0,0,52360 (placed cells; L 55.1%),runs/fast_layout_02.rst
release_1.2,release run at 759f6bd (--release; tagged v1.2): iqc SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,49498 (placed cells; L 54.4%),runs/release_1.2.rst
release_1.2,release run at 759f6bd (--release; tagged v1.2): iqc_eco1 SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,49526 (placed cells; L 54.4%),runs/release_1.2.rst
release_1.2,release run at 759f6bd (--release; tagged v1.2): iqc_fast SIGNOFF FAIL (heldclock),func_A,29.3,0.0,17.0,0,0,52360 (placed cells; L 55.1%),runs/release_1.2.rst
release_1.3,release run at e60e42d (--release; tagged v1.3): iqc SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,49498 (placed cells; L 54.4%),runs/release_1.3.rst
release_1.3,release run at e60e42d (--release; tagged v1.3): iqc_eco1 SIGNOFF PASS,func_A,31.5,0.0,17.1,0,0,49526 (placed cells; L 54.4%),runs/release_1.3.rst
release_1.3,release run at e60e42d (--release; tagged v1.3): iqc_fast SIGNOFF PASS,func_A,29.3,0.0,17.0,0,0,52360 (placed cells; L 55.1%),runs/release_1.3.rst
bench_01,testbench change: seed regression 398 of 530 with release 1.2's bench and 1070 of 1070 with release 1.3's (no layout),all,not a layout run,,,,,,runs/bench_01.rst
lp_01,low-power build: first gates (b99fb47) to the final database; power 48.90 mW,func_A,18.1,0.0,17.5,0,0,,runs/lp_01.rst
lp_tree_01,low-power build: clock-tree trials to the final database; shortest low phase 418.8 ps at 8d90582,func_A,25.4,0.0,17.0,0,0,51213 (placed cells; L 54.7%),runs/lp_tree_01.rst
lp_signoff_01,low-power build: GDS and whole sign-off (recorded): SIGNOFF PASS; power 44.64 mW,func_A,32.0,0.0,16.8,0,0,51213 (placed cells; L 54.7%),runs/lp_signoff_01.rst
lp_signoff_01,low-power build: GDS and whole sign-off (recorded): SIGNOFF PASS; power 44.64 mW,func_B,265.6,0.0,16.8,0,0,51213 (placed cells; L 54.7%),runs/lp_signoff_01.rst
lp_signoff_01,low-power build: GDS and whole sign-off (recorded): SIGNOFF PASS; power 44.64 mW,shift,512.8,0.0,16.8,0,0,51213 (placed cells; L 54.7%),runs/lp_signoff_01.rst
release_1.4,release run at 9db92f4 (--release; tagged v1.4): iqc_lp SIGNOFF PASS; clock_phase and lp views read-back missed,func_A,32.0,0.0,16.8,0,0,51213 (placed cells; L 54.7%),runs/release_1.4.rst
lp_spares_01,low-power build with 33 spare clusters: GDS and whole sign-off (recorded): SIGNOFF PASS; power 44.63 mW,func_A,36.1,0.0,16.8,38 congested gcells (45 before),0,51540 (placed cells; L 54.9%),runs/lp_spares_01.rst
lp_spares_01,low-power build with 33 spare clusters: GDS and whole sign-off (recorded): SIGNOFF PASS; power 44.63 mW,func_B,271.5,0.0,16.8,38 congested gcells (45 before),0,51540 (placed cells; L 54.9%),runs/lp_spares_01.rst
lp_spares_01,low-power build with 33 spare clusters: GDS and whole sign-off (recorded): SIGNOFF PASS; power 44.63 mW,shift,534.2,0.0,17.4,38 congested gcells (45 before),0,51540 (placed cells; L 54.9%),runs/lp_spares_01.rst
eco2_01,ECO 2 in metal on the low-power build: GDS and whole sign-off (recorded): SIGNOFF PASS; 15 spares; 33 nets rerouted,func_A,36.1,0.0,16.8,0,0,51540 (placed cells; L 54.9%),runs/eco2_01.rst
eco2_01,ECO 2 in metal on the low-power build: GDS and whole sign-off (recorded): SIGNOFF PASS; 15 spares; 33 nets rerouted,func_B,271.5,0.0,16.8,0,0,51540 (placed cells; L 54.9%),runs/eco2_01.rst
eco2_01,ECO 2 in metal on the low-power build: GDS and whole sign-off (recorded): SIGNOFF PASS; 15 spares; 33 nets rerouted,shift,533.7,0.0,17.4,0,0,51540 (placed cells; L 54.9%),runs/eco2_01.rst
release_1.5,release run at b6a7dfa (--release; tagged v1.5): five levels SIGNOFF PASS; clock_phase missed on iqc_lp and iqc_lp_eco2 (iqc_lp_eco2 row),func_A,36.1,0.0,16.8,0,0,51540 (placed cells; L 54.9%),runs/release_1.5.rst
release_1.5,release run at b6a7dfa (--release; tagged v1.5): five levels SIGNOFF PASS; clock_phase missed on iqc_lp and iqc_lp_eco2 (iqc_lp_eco2 row),func_B,271.5,0.0,16.8,0,0,51540 (placed cells; L 54.9%),runs/release_1.5.rst
release_1.5,release run at b6a7dfa (--release; tagged v1.5): five levels SIGNOFF PASS; clock_phase missed on iqc_lp and iqc_lp_eco2 (iqc_lp_eco2 row),shift,533.7,0.0,17.4,0,0,51540 (placed cells; L 54.9%),runs/release_1.5.rst
bench_02,seed regression of the low-power build and ECO 2: 480 of 480 runs on each (no layout),all,not a layout run,,,,,,runs/bench_02.rst
eco2_mutant91_01,ECO 2 mutant run (lock; design; bench; mutants) at d2b51f5: mutants 29 of 30 and 18 of 20; survivor 91 shown equivalent at the ports (no layout),all,not a layout run,,,,,,runs/eco2_mutant91_01.rst
rect_place_01,placement of the rectangular derivative with spares (ECO 2's copy),func_A,16.9,0.0,29.6,not routed,not routed,34097 (die; core 33065 at 54%),runs/rect_place_01.rst
rect_place_01,placement of the rectangular derivative with spares (ECO 2's copy),func_B,333.5,0.0,29.6,not routed,not routed,34097 (die; core 33065 at 54%),runs/rect_place_01.rst
rect_tree_01,clock tree trial before routing: insertion 291.2 ps and skew 15.6 ps at SS (no timing run),all,not a timing run,,,,,,runs/rect_tree_01.rst
proofs_02,model-checker proofs at 2073430: 13 of 13 verdicts as expected with mutant 91 on ECO 2's copy (no layout),all,not a layout run,,,,,,runs/proofs_02.rst
rect_01,routed database of the rectangular derivative: SIGNOFF PASS (29 passed); port buffers held from the tree,func_A,26.0,0.0,17.9,81 congested gcells,0,52846 (placed cells; 54.7%),runs/rect_01.rst
rect_01,routed database of the rectangular derivative: SIGNOFF PASS (29 passed); port buffers held from the tree,func_B,271.1,0.0,17.9,81 congested gcells,0,52846 (placed cells; 54.7%),runs/rect_01.rst
rect_01,routed database of the rectangular derivative: SIGNOFF PASS (29 passed); port buffers held from the tree,shift,426.9,0.0,17.9,81 congested gcells,0,52846 (placed cells; 54.7%),runs/rect_01.rst
proofs_03,model-checker proofs at ac0273e: 16 of 16 verdicts as expected with mutant 27 on ECO 2's copy (no layout),all,not a layout run,,,,,,runs/proofs_03.rst
release_1.6,release run at f105447 (--release; tagged v1.6): six levels SIGNOFF PASS; clock_phase missed on iqc_lp and iqc_lp_eco2 (iqc_rect row),func_A,26.0,0.0,17.9,81 congested gcells,0,52846 (placed cells; 54.7%),runs/release_1.6.rst
release_1.6,release run at f105447 (--release; tagged v1.6): six levels SIGNOFF PASS; clock_phase missed on iqc_lp and iqc_lp_eco2 (iqc_rect row),func_B,271.1,0.0,17.9,81 congested gcells,0,52846 (placed cells; 54.7%),runs/release_1.6.rst
release_1.6,release run at f105447 (--release; tagged v1.6): six levels SIGNOFF PASS; clock_phase missed on iqc_lp and iqc_lp_eco2 (iqc_rect row),shift,426.9,0.0,17.9,81 congested gcells,0,52846 (placed cells; 54.7%),runs/release_1.6.rst
rect_02,routed database of the rectangular derivative with ECO 3 (outline frozen at release 1.6's): SIGNOFF PASS (29 passed); the first database failed crossings only,func_A,22.8,0.0,17.7,55 congested gcells,0,55737 (placed cells; 55.3%),runs/rect_02.rst
rect_02,routed database of the rectangular derivative with ECO 3 (outline frozen at release 1.6's): SIGNOFF PASS (29 passed); the first database failed crossings only,func_B,314.8,0.0,17.7,55 congested gcells,0,55737 (placed cells; 55.3%),runs/rect_02.rst
rect_02,routed database of the rectangular derivative with ECO 3 (outline frozen at release 1.6's): SIGNOFF PASS (29 passed); the first database failed crossings only,shift,313.6,0.0,17.7,55 congested gcells,0,55737 (placed cells; 55.3%),runs/rect_02.rst
