run,stage reached,mode,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),record
placed_01,legal placement after global placement,func_A,-860.9,-3411.1,14.3,0.099 density,not routed,16536 (cells 5591),runs/placed_01.rst
placed_01,legal placement after global placement,func_B,-860.9,-2927.7,14.3,0.099 density,not routed,16536 (cells 5591),runs/placed_01.rst
cts_trial_01,clock tree trial,func_A,-1033.9,-4732.1,-23.1,0.099 density,not routed,16536 (cells 5591) before tree buffers,runs/cts_trial_01.rst
cts_trial_01,clock tree trial,func_B,-1033.9,-3607.4,-25.2,0.099 density,not routed,16536 (cells 5591) before tree buffers,runs/cts_trial_01.rst
cts_trial_01,clock tree trial,flow,-54.7,-1124.7,-25.3,0.099 density,not routed,16536 (cells 5591) before tree buffers,runs/cts_trial_01.rst
placed_02,legal placement after global placement,func_A,-2.6,-2.6,12.9,0.099 density,not routed,16357 (L 53.4%),runs/placed_02.rst
placed_02,legal placement after global placement,func_B,391.3,0.0,12.9,0.099 density,not routed,16357 (L 53.4%),runs/placed_02.rst
