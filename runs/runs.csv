run,commit,stage,taps,cells,area_um2,utilization_pct (cells and taps over core less macros),wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
trial_synthesis_taps8,d2efb3d,synthesis,8,59306,13205,,,,,,,per-tap cost
trial_synthesis_taps12,d2efb3d,synthesis,12,70519,14798,,,,,,,TAPS set to 12
first_placement,before d2efb3d,placement,12,69381,,58.4,0,0,,,,first outline 194.4 x 121.5 um
cts1,before ebee011,cts,12,,,,1.4,,10.3,,,first tree: macros on existing leaves
cts3,before ebee011,cts,12,,,,11.1,,10.0,,,port trees removed; own macro leaves; cfg balanced
route1,before ebee011,route,12,,,,9.3,,8.1,0,712,V6 vias of the macro grid beside the core grid's
final_0220,before ebee011,finish,12,77126,11254,,6.0,0,10.9,0,0,router's own timing
first_signoff,3882817,signoff,12,77311,11225,61.0,13.1,0,11.1,0,0,structure ir record failed; crossings open
grid_rebuild,fdc6c87,finish,12,,,,10.3,0,9.4,0,0,router's own timing after the denser grid
grid_signoff_partial,fdc6c87,signoff --only,12,,,,13.6,0,8.7,0,0,VDD drop 1.61% VSS 2.01%
final_signoff,fdc6c87,signoff PASS,12,77956,11270,61.2,13.6,0,8.7,0,0,VDD drop 1.61% VSS 2.01%; own checks 21 of 21
make_signoff_clean_clone,5a45ea9,signoff PASS,12,77956,11270,61.2,13.6,0,8.7,0,0,make signoff from a fresh clone; record check passed
outline_16,f8f89c4,finish,12,,,,4.1,0,8.8,0,0,die 198.72 x 124.2 um; router's own timing
split_active_gate,393234e,finish,12,77308,11237,62.1,9.5,0,11.4,0,0,active set gate cloned by band; router's own timing
split_active_gate_signoff_partial,393234e,signoff --only,12,77308,11237,62.1,12.8,0,9.9,0,0,VDD drop 1.66% VSS 2.06%; equiv rtl structure crossings passed
record_signoff,393234e,signoff --record PASS,12,77308,11237,62.1,12.8,0,9.9,0,0,28 checks; runs/signoff.csv written
release_signoff,393234e,signoff --release PASS,12,77308,11237,62.1,12.8,0,9.9,0,0,29 checks; nothing open; own checks 21 of 21
make_signoff_clean_clone_10,d69c5bd,signoff PASS,12,77308,11237,62.1,12.8,0,9.9,0,0,make signoff from a clean clone; 29 checks; own checks 21 of 21; 1801 s
eco_stage,c7f8f75,eco,12,77342,11241,62.1,9.5,0,11.4,0,0,release 1.1 ECO on release 1.0's routed database; 34 cells added; router's own timing
eco_signoff_record,c7f8f75,signoff --record PASS,12,77342,11241,62.1,12.8,0,9.9,0,0,29 checks; frozen 7 of 7; cells_added 34; nets_rerouted 71
eco_signoff_release,c7f8f75,signoff --release PASS,12,77342,11241,62.1,12.8,0,9.9,0,0,30 checks; nothing open
make_signoff_clean_clone_11,3a2dbf0,signoff PASS,12,77342,11241,62.1,12.8,0,9.9,0,0,make signoff from a clean clone; both releases PASS; own checks 21 of 21 on each; 6434 s
spares_stage,15485e4,eco,12,78991,11402,63.0,,,,0,0,release 1.2 stage on release 1.1's routed database in the clean clone; 1649 cells added; 259 nets touched; detailed route 0 violations; timing in the sign-off rows
spares_signoff_record,15485e4,signoff --record PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,29 checks; frozen 7 of 7; cells_added 1593; cells_moved 0; nets_rerouted 330
make_signoff_clean_clone_12_first,15485e4,signoff FAIL,12,78991,11402,63.0,12.8,0,9.9,0,0,make signoff from a clean clone with an empty build; releases 1.0 and 1.1 PASS; release 1.2 failed the record check only (no record yet); own checks 21 of 21 on each; 2505 s
make_signoff_clean_clone_12_oom,a5bf181,signoff FAIL,12,78991,11402,63.0,12.8,0,9.9,0,0,a fourth sign-off run beside make signoff ran the machine out of memory and release 1.1's run was killed; releases 1.0 and 1.2 PASS
make_signoff_clean_clone_12,a5bf181,signoff PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,make signoff alone; all three releases PASS (29; 30; 30 checks); lock check passing; own checks 21 of 21 on each and floorplan 24 of 24; 1899 s
spares_signoff_release,a5bf181,signoff --release PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,30 checks; nothing open; layout built from 15485e4
ci_local_12,a5bf181,ci PASS,12,78991,11402,63.0,,,,0,0,.ci/run in a fresh clone with the two-lane CI script of b032100 and an empty HOME; 30 of 30 steps; 821 s
make_signoff_clean_clone_12_rerun,65e13d8,signoff PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,make signoff from a clean clone on a new machine (Debian 13; sign-off command 1.6d); all three releases PASS (29; 30; 30 checks); lock and record checks passing; own checks 21 of 21 on each and floorplan 24 of 24; 2447 s
ci_local_12_rerun,65e13d8,ci PASS,12,78991,11402,63.0,,,,0,0,.ci/run in a fresh clone on a new machine (Debian 13) with an empty HOME; 30 of 30 steps; 733 s
revision_trial_first,84cd21d,signoff FAIL,12,78991,11402,63.0,12.8,0,9.9,0,0,metal-only trial (METAL_REVISION 1) on release 1.2's final database with the trial's files uncommitted; 29 passed; failed only the record check (no record yet); frozen base layers held; cells added 0; nets rerouted 2; own checks 21 of 21 and floorplan 24 of 24
revision_trial_record,84cd21d,signoff PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,--record run of the trial; 29 checks; record written and committed as b629bf4
revision_trial_signoff,b629bf4,signoff PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,make trial-signoff with the record committed; 30 checks; record 18 of 18; frozen base layers 7 of 7; 1132 s
ci_local_12_final,bf2a9ba,ci PASS,12,78991,11402,63.0,,,,0,0,.ci/run in a fresh clone on the new machine with an empty HOME and nothing else running; 30 of 30 steps; 1074 s (733 s at 65e13d8 earlier the same day)
holdoff_stage,6c26a8f (working tree),metal-only eco,12,78991,11402,63.0,,,,0,0,release 1.3 stage on release 1.2's final database; 0 cells added or moved; 57 nets touched; detailed route 0 violations; masks M1 to M7
holdoff_signoff_record,6c26a8f (working tree),signoff --record PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,29 checks; frozen 8 of 8 with base layers; cells_added 0; cells_moved 0; nets_rerouted 58
holdoff_signoff_release,6c26a8f (working tree),signoff --release PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,30 checks; nothing open; record 18 of 18
make_signoff_clean_clone_13_oom,6c26a8f,signoff FAIL,12,78991,11402,63.0,,,,0,0,make signoff from a clean clone with an empty build; built in about 11 minutes; four seeded DRC draws beside its three lanes ran the machine out of memory and the release 1.3 and 1.1 runs were killed
make_signoff_clean_clone_13,6c26a8f,signoff PASS,12,78991,11402,63.0,12.8,0,9.9,0,0,make signoff alone in the same clone; all four releases PASS (29; 30; 30; 30 checks); lock and record checks passing; own checks 21 of 21 on each; floorplan 24 of 24 (1.2) and 25 of 25 (1.3); 3115 s for the four runs in three lanes; 3205 s in all
ci_local_13,03ec796,ci PASS,12,78991,11402,63.0,,,,0,0,.ci/run in a fresh clone with an empty HOME; 37 of 37 steps; 1084 s
handoff_13,6c26a8f,handoff PASS,12,,,,,,,,,make handoff handoff-1.2 handoff-1.1 handoff-1.0 in the clean clone; every view read back with 0 failures; four manifests
release20_first_pass,d14c429 (working tree),flow,12,,,,15.2,0,8.7,0,0,release 2.0 RTL (14171b1) with the macro gate placement of flow/cts.tcl and without spares; 0 router violations; signoff --only power slack clocks: power_mw 90.1; core_clk skew 16.9 ps
release20_spares,0f2df20,flow,12,,,,9.9,0,11.2,0,0,spares in the base flow (58 islands); 0 router violations; own checks 46 of 46; full sign-off run failed only the gated-clock top (no rules yet) and the record
release20_pins,250e48e,flow,12,80590,11589,64.0,10.1,0,7.0,0,0,pins from flow/pins.def (release 1.3's); 60 islands; 0 router violations; own checks 46 of 46; equivalence proved; fault run NOT-EQUIVALENT; handoff read back clean
release20_signoff_record,3e99fb5,signoff --record PASS,12,80590,11589,64.0,14.1,0,7.9,0,0,29 checks; power_mw 91.46; frozen pins and outline 4 of 4; layout of 250e48e
release_1x_rebuild,6c26a8f,signoff PASS,12,,,,12.8,0,9.9,0,0,make release-1x: make signoff of 6c26a8f in a clone under build/release_1x; releases 1.0 to 1.3 PASS (28 29 29 29 checks; lock not applicable); record 18 of 18 on each; own checks 21 of 21; 4961 s at two lanes
release20_signoff_release,3e99fb5,signoff --release PASS,12,80590,11589,64.0,14.1,0,7.9,0,0,30 checks; nothing open; record 18 of 18; layout of 250e48e
make_signoff_clean_clone_20,55b16d0,signoff PASS,12,80590,11589,64.0,14.1,0,7.9,0,0,make signoff from a clean clone with an empty build; 30 checks; lock frozen and record passing; own checks 46 of 46; about 29 minutes in all
ci_local_20,e1616f0,ci PASS,12,80590,11589,64.0,,,,0,0,.ci/run in a fresh clone with an empty HOME; 27 of 27 steps; 927 s beside the clean clone's make signoff
spare_reach_625,854143a,spare delay and query on release 2.0's final layout,12,,,64.0,,,,,,make spare-delay SPEED_GRADE=1600: NAND2x1 28.7 ps + 2.73 ps/um and INVx1 18.3 ps + 2.84 ps/um at SS; one reach of 25 um for cover and query (five NAND2x1 in series fit 465 ps up to 25.3 um); make spare-query 19 of 19 within 14.6 um; check-floorplan 25 of 25
enable_assertions_synth,11f51f6,synthesis,12,70229,14755,,,,,,,gate checks for 40 clock gates; synth.v byte for byte that of 89e0a28 (make synth THREADS=4 into build/p7_before and build/p7_after); runs/enable_assertions.rst
trial_1600,030650a,cts,12,74824,15187,66.3,-4.43,-25.56,0.67,,,release 2.0's RTL at 625 ps with release 2.0's flow; runs/trial_1600.rst
closure_1600_high_effort,030650a,global route,12,69383,14758,65.1,-33.52,,10.4,,,synthesis at high effort; route gate stopped it; runs/closure_1600.rst
closure_1600_hold_first,030650a,cts,12,69383,14758,64.6,-1.86,,,,,hold repair before setup repair; SLVT 37.4%; runs/closure_1600.rst
release30_1410_record,fe8a4f7,signoff --record PASS,12,79698,11503,63.5,13.8,0,4.5,0,0,30 checks; own checks 46 of 46; power 90.46 mW; layout of c3cec5c's flow
release30_1600_record,42ff1f6,signoff --record OPEN,12,89300,12409,68.5,-4.0,-33.4,8.9,0,0,1.6 GHz best layout; slack open; utilization 68.5% and SLVT 32.2% open; power 105.1 mW
release20_rebuilt,55b16d0,signoff PASS,12,80590,11589,64.0,14.1,0,7.9,0,0,make release-20 in a clone; 29 checks; record 18 of 18; own checks 46 of 46; 1598 s
make_signoff_clean_clone_30,45394f0,signoff PASS (1.41 GHz) and slack open (1.6 GHz),12,79698,11503,63.5,13.8,0,4.5,0,0,make signoff from a clean clone; 1.41 GHz 31 checks with lock frozen and record 18 of 18 and own checks 46 of 46; 1.6 GHz 29 checks with slack open and record missing at that commit
ci_local_30,038f259,ci PASS,12,,,,,,,0,0,.ci/run in a fresh clone with an empty HOME; 46 of 46 steps; 1356 s beside sign-off runs
drc_draws_30,7eef715,signoff --only drc,12,,,,,,,,0,seeds 2 to 4 at 1.41 GHz and 2 to 3 at 1.6 GHz beside the default draws; 142 and 123 of 260 windows; runs/drc_draws_3_0.rst
release30_1410_release,fe8a4f7,signoff --release PASS,12,79698,11503,63.5,13.8,0,4.5,0,0,31 checks; nothing open; record 18 of 18; layout of c3cec5c's flow
rtl31_synth_1410,251cd22,synthesis,12,70502,14809,,,,,,,release 3.1 RTL (correlator read register and SPEED_GRADE define) at 709.2 ps; 10470 registers (32 more than 3.0); equivalence-synth equal; runs/rtl_3_1.rst
rtl31_synth_1600,251cd22,synthesis,12,72168,14955,,,,,,,release 3.1 RTL at 625 ps; 10470 registers; 301 um2 and 3217 cells less than release 3.0's RTL at 625 ps; equivalence-synth equal; runs/rtl_3_1.rst
booth_trial_plain_1600,30cc8df,synthesis at 1.6 GHz,12,75385,15256,,,,,,,plain first multiplier stage; SLVT 34.2%; runs/booth_3_1.rst
booth_trial_form_b_1600,ad0b7db,synthesis at 1.6 GHz,12,78743,15610,,,,,,,Booth digits in the first multiplier stage; SLVT 40.5%; not kept (def6171); runs/booth_3_1.rst
release31_1410_record,d88b2cc,signoff --record PASS,12,81591,11647,64.3,13.7,0,11.7,0,0,30 checks; own checks 48 of 48; layout of the RTL freeze 0d47cac; runs/closure_3_1.rst
release31_1410_release,d88b2cc,signoff --release PASS,12,81591,11647,64.3,13.7,0,11.7,0,0,31 checks; nothing open; record 18 of 18
release31_1600_record,d88b2cc,signoff --record PASS,12,88555,12554,62.8,10.3,0,11.1,0,0,30 checks; own outline 206.496 x 129.06 um; own checks 48 of 48; SLVT 30.0%
release31_1600_release,eb27312,signoff --release PASS,12,88555,12554,62.8,10.3,0,11.1,0,0,31 checks; nothing open; record 18 of 18; frozen against flow/pins_1600.def
release31_clean_clone,eb27312,make signoff from a clean clone,12,,,,,,,,,both grades SIGNOFF PASS 31 checks and own checks 48 of 48 in 4688 s; final DEFs equal to the working build's
release32_1410_record,7065c4a,signoff --record PASS,12,80396,11588,64.0,14.8,0,6.7,0,0,30 checks; layout of bd0a6ee's flow; own checks 48 of 48; record bank rule mended; 72 islands; runs/release_3_2.rst
release32_1410_release,7065c4a,signoff --release PASS,12,80396,11588,64.0,14.8,0,6.7,0,0,31 checks; nothing open; record 18 of 18
release32_1600_record,7065c4a,signoff --record PASS,12,85252,12069,60.4,7.4,0,9.2,0,0,30 checks; own checks 48 of 48; SLVT 30.0%; 72 islands
release32_1600_release,7065c4a,signoff --release PASS,12,85252,12069,60.4,7.4,0,9.2,0,0,31 checks; nothing open; record 18 of 18; frozen against flow/pins_1600.def
release32_ci,7065c4a,.ci/run in a fresh clone,12,,,,,,,,,47 of 47 steps in 1295 s; final DEFs equal to the working build's in both grades
release32_clean_clone,de4ee2b,make signoff from a clean clone,12,,,,,,,,,both grades SIGNOFF PASS 31 checks and own checks 48 of 48 in 3922 s; final DEFs equal to the working build's
