run,commit,stage,taps,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
trial_synthesis_taps8,d2efb3d,synthesis,8,59306,13205,,,,,,,per-tap cost
trial_synthesis_taps12,d2efb3d,synthesis,12,70519,14798,,,,,,,TAPS set to 12
