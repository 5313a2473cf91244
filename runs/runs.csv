run,netlist,stage,setup_wns_clk_ns,setup_tns_clk_ns,setup_wns_tx_clk_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct,record
trial-1,trial netlist,global_route,,,,,46332,,,61.2,trial_macro_gaps.rst
trial-2,trial netlist,global_route,,,,,18596,,,61.2,trial_macro_gaps.rst
trial-3,trial netlist,route,-0.707,-1.351,1.648,-0.115,4064,1461,,,trial_grid_bridges.rst
trial-4,trial netlist,cts,0.056,0.000,1.426,0.100,,,6232228,62,trial_route_repair.rst
trial-5,trial netlist,route,-0.357,-2.740,1.505,0.039,4294,0,6260802,62,trial_route_repair.rst
rtl-1,rtl 09:55,place,-1.624,-6916.6,1.303,-0.652,,,7558177,63,sram_read_registers.rst
rtl-2,rtl 09:55,place,-1.318,-4845.1,1.377,-0.628,,,,,sram_read_registers.rst
rtl-3,rtl 09:55,place,-1.752,-3202.6,1.370,-0.637,,,,,sram_read_registers.rst
rtl-4,rtl 09:55,place,-1.151,-1761.0,1.320,-0.630,,,7541206,63,sram_read_registers.rst
rtl-5,rtl 09:55,place,-0.967,-1600.5,1.330,-0.633,,,7539832,63,reset_bypass.rst
rtl-6,rtl 09:55,cts,-1.173,-3793.6,1.205,0.053,,,7781759,65,macro_clock_lead.rst
rtl-7,rtl 09:55,cts,-1.106,-4041.7,1.205,0.053,,,7771662,64,macro_clock_lead.rst
rtl-8,rtl cda81f7,place,-1.401,-6223.9,1.386,-0.634,,,7588022,63,first_route.rst
rtl-8,rtl cda81f7,cts,-1.271,-5591.8,1.307,0.085,,,7846955,65,first_route.rst
rtl-8,rtl cda81f7,route,-0.769,-1025.5,1.398,0.038,4941,0,7885444,65,first_route.rst
rtl-8-eco,rtl cda81f7,eco,-0.607,-971.5,1.398,0.100,,0,7935233,66,routed_repair.rst
rtl-9,rtl 6f1bcdd,place,0.163,0.0,0.772,-0.053,,,7503720,62,timing_closure.rst
rtl-9,rtl 6f1bcdd,cts,0.209,0.0,1.260,0.100,,,7727067,64,timing_closure.rst
rtl-9,rtl 6f1bcdd,route,-0.195,-0.965,1.588,-0.175,3741,0,7775381,64,timing_closure.rst
rtl-9,rtl 6f1bcdd,eco,0.003,0.0,1.588,0.097,,0,7794877,65,timing_closure.rst
rtl-10,rtl 6f1bcdd,cts,0.181,0.0,1.261,0.100,,,7733530,64,clock_gate_rule.rst
rtl-10,rtl 6f1bcdd,route,-0.118,-0.261,1.566,0.037,3999,0,7784936,65,clock_gate_rule.rst
rtl-10,rtl 6f1bcdd,eco,0.008,0.0,1.564,0.096,,0,7805300,65,clock_gate_rule.rst
rtl-11,rtl 6f1bcdd,eco,0.008,0.0,1.564,0.096,,0,7805302,65,closing_repair.rst
rtl-12,rtl 6f1bcdd,finish,-0.004,-0.004,1.325,0.100,,0,7824450,65,closing_repair.rst
rtl-13,rtl 6f1bcdd,finish,0.007,0.0,1.325,0.100,,0,7824451,65,closing_repair.rst
taper-1,rtl 6f1bcdd,route,-0.118,-0.261,1.566,0.037,3999,0,7784936,65,clock_taper_trial.rst
rtl-14,rtl b704a19,finish,-0.351,-56.615,1.477,0.094,6194,0,7850831,65,setup_margin.rst
rtl-15,rtl b704a19,route,-0.395,-4.347,1.492,0.038,6438,0,7798527,65,setup_margin.rst
rtl-15,rtl b704a19,eco,0.041,0.0,1.491,0.098,,0,7810851,65,setup_margin.rst
rtl-15,rtl b704a19,finish,0.009,0.0,1.246,0.098,,0,7825702,65,setup_margin.rst
rtl-16,rtl b704a19,finish,0.009,0.0,1.246,0.098,,0,7826123,65,setup_margin.rst
rtl-16,rtl b704a19,clock_width,,,,,,0,7826123,65,clock_width_stage.rst
gaps-1,rtl b704a19,global_route,,,,,9852,,,,gap_columns.rst
gaps-2,rtl b704a19,route,-0.730,-29.350,1.470,-0.031,3689,525,,65,gap_columns.rst
gaps-2,rtl b704a19,finish,-0.317,-64.744,1.282,0.054,,525,7860219,65,gap_columns.rst
gaps-3,rtl b704a19,route,-1.961,-46.998,1.243,0.034,7403,0,,65,gap_columns.rst
gaps-3,rtl b704a19,finish,-1.043,-139.242,0.930,0.083,,0,7884147,65,gap_columns.rst
grid-1,rtl b704a19,route,-0.273,-2.847,1.490,0.016,6930,0,,65,grid_current.rst
grid-1,rtl b704a19,finish,-0.045,-0.640,1.229,0.084,,0,7852103,65,grid_current.rst
clk-span-100,rtl b704a19,global_route,-1.838,-213.731,1.296,0.030,6706,,,,clock_slew.rst
clk-span-150,rtl b704a19,global_route,-1.085,-634.746,0.944,-0.159,6795,,,,clock_slew.rst
clk-span-150,rtl b704a19,route,-0.531,-1.225,1.632,0.016,6795,0,7847404,65,clock_slew.rst
clk-span-150,rtl b704a19,eco,-0.027,-0.264,1.632,0.100,,0,7869068,65,clock_slew.rst
clk-aim-100,rtl b704a19,global_route,-0.225,-1.246,1.150,-0.133,6834,,,,clock_slew.rst
clk-aim-100,rtl b704a19,route,-0.146,-0.216,1.488,-0.004,6834,0,7835104,65,clock_slew.rst
clk-aim-100,rtl b704a19,eco,0.006,0.0,1.488,0.096,,0,7855443,65,clock_slew.rst
clk-aim-100,rtl b704a19,finish,0.002,0.0,1.237,0.097,,0,7876149,65,clock_slew.rst
clk-split,rtl b704a19,global_route,-5.027,-353.879,1.223,-0.128,6470,,,,clock_slew.rst
trunk-1,rtl b704a19,global_route,-2.285,-853.287,1.246,-0.052,7617,,,,clock_slew.rst
rtl-17,rtl 98b68b2,finish,0.009,0.0,1.348,0.096,,0,,66,signoff_rtl18.rst
rtl-18,rtl c3925e3,cts,0.150,0.0,1.251,0.100,,,,,signoff_rtl18.rst
rtl-18,rtl c3925e3,global_route,0.060,0.0,1.253,-0.273,2561,,,,signoff_rtl18.rst
rtl-18,rtl c3925e3,route,0.077,0.0,1.579,-0.018,2561,0,,66,signoff_rtl18.rst
rtl-18,rtl c3925e3,eco,0.074,0.0,1.579,0.094,,0,,66,signoff_rtl18.rst
rtl-18,rtl c3925e3,finish,0.018,0.0,1.420,0.098,,0,7927446,66,signoff_rtl18.rst
rtl-18b,rtl c3925e3,global_route,-0.917,-33.424,1.130,-0.034,,,,,grid_current.rst
rtl-18b,rtl c3925e3,route,-0.239,-0.721,1.396,0.023,,0,,65,grid_current.rst
rtl-18b,rtl c3925e3,finish,0.002,0.0,1.289,0.097,,0,7890715,65,grid_current.rst
band-1,rtl c3925e3,eco,0.074,0.0,1.579,0.094,,0,,66,grid_current.rst
band-1,rtl c3925e3,finish,0.018,0.0,1.420,0.098,,0,,66,grid_current.rst
rtl-19,rtl c3925e3,eco,0.074,0.0,1.564,0.093,,0,,66,signoff_rtl19.rst
rtl-19,rtl c3925e3,finish,0.018,0.0,1.433,0.098,,0,7927569,66,signoff_rtl19.rst
margin-1,rtl c3925e3,route,0.045,0.0,1.425,-0.003,2670,0,,66,setup_classes.rst
margin-1,rtl c3925e3,eco,0.152,0.0,1.481,0.094,,0,,66,setup_classes.rst
margin-1,rtl c3925e3,finish,0.070,0.0,1.153,0.093,,0,,66,setup_classes.rst
margin-2,rtl c3925e3,eco,0.083,0.0,1.060,0.093,,0,,66,setup_classes.rst
margin-2,rtl c3925e3,finish,0.154,0.0,1.145,0.093,,0,,66,setup_classes.rst
rtl-20,rtl c3925e3,route,0.045,0.0,1.425,-0.003,2670,0,,66,setup_classes.rst
rtl-20,rtl c3925e3,eco,0.083,0.0,1.060,0.093,,0,,66,setup_classes.rst
rtl-20,rtl c3925e3,finish,0.154,0.0,1.462,0.093,,0,7969905,66,setup_classes.rst
rtl-21,rtl c3925e3,finish,0.154,0.0,1.462,0.093,,0,7969905,66,setup_classes.rst
rtl-21,rtl c3925e3,signoff,0.126,0.0,1.439,0.093,,0,,66,signoff_rtl21.rst
scan-1,rtl c3925e3,global_route,0.213,0.0,0.906,-0.111,2747,,,,scan_enable_timing.rst
scan-1,rtl c3925e3,finish,0.151,0.0,1.454,0.101,,0,7930231,66,scan_enable_timing.rst
scan-1,rtl c3925e3,signoff,0.147,0.0,,0.101,,,,66,scan_enable_timing.rst
grid-1,rtl 3cc4043,finish,0.164,0.0,1.454,0.273,,,,,peak_power.rst
rtl-22,rtl d838d52,global_route,-0.708,-38.588,,0.027,4648,,,,signoff_rtl22.rst
rtl-22,rtl d838d52,finish,0.076,0.0,1.347,-0.046,,,8023395,67,signoff_rtl22.rst
rtl-23,rtl d838d52,finish,0.077,0.0,,-0.009,,0,,,signoff_rtl22.rst
rtl-23,rtl d838d52,signoff,0.077,0.0,,-0.009,,,,,signoff_rtl22.rst
rtl-24,rtl d838d52,finish,0.077,0.0,1.366,0.031,,0,,,signoff_rtl24.rst
rtl-24,rtl d838d52,signoff,0.077,0.0,,0.031,,0,8120073,67.3,signoff_rtl24.rst
lead-cap-1,rtl 27c7b60,finish,-0.263,-7.799,1.329,0.150,,,,,signoff_rtl25.rst
rtl-25,rtl 27c7b60,global_route,-1.075,-403.576,1.371,-0.173,8238,,,,signoff_rtl25.rst
rtl-25,rtl 27c7b60,route,-0.107,-3.688,1.477,0.014,,,,,signoff_rtl25.rst
rtl-25,rtl 27c7b60,eco,-0.108,-3.753,1.205,0.094,,,,,signoff_rtl25.rst
rtl-25,rtl 27c7b60,finish,-0.021,-0.084,1.289,0.151,,,8180589,68,signoff_rtl25.rst
clock-size-1,rtl 27c7b60,hold_eco,-0.048,-0.048,,-0.162,,,,,signoff_rtl25.rst
rtl-25,rtl 27c7b60,hold_eco,0.013,0.0,1.349,0.118,,0,,,signoff_rtl25.rst
clock-repair-1,rtl 27c7b60,global_route,,,,,6403,,,,signoff_rtl26.rst
clock-repair-1,rtl 27c7b60,route,-0.530,-2.838,1.436,0.002,,,,,signoff_rtl26.rst
clock-repair-1,rtl 27c7b60,eco,-0.202,-3.763,1.157,0.093,,,,,signoff_rtl26.rst
clock-repair-1,rtl 27c7b60,finish,-0.087,-0.878,1.296,0.152,,,,,signoff_rtl26.rst
clock-first-1,rtl 27c7b60,global_route,,,,,6403,,,,signoff_rtl26.rst
gate-copy-1,rtl 27c7b60,cts,0.333,0.0,1.251,0.100,,,,,signoff_rtl26.rst
gate-copy-1,rtl 27c7b60,route,-0.872,-1.864,1.470,0.043,,,,,signoff_rtl26.rst
gate-copy-1,rtl 27c7b60,eco,-0.035,-0.035,1.260,0.092,,,,,signoff_rtl26.rst
gate-copy-1,rtl 27c7b60,finish,-0.284,-0.668,1.528,0.150,,,,,signoff_rtl26.rst
gate-copy-1,rtl 27c7b60,hold_eco,-0.121,-0.222,1.644,0.133,,,,,signoff_rtl26.rst
gate-copy-2,rtl 27c7b60,route,-0.516,-0.882,1.469,0.035,,,,,signoff_rtl26.rst
gate-copy-2,rtl 27c7b60,eco,-0.195,-4.780,1.325,0.090,,,,,signoff_rtl26.rst
gate-copy-2,rtl 27c7b60,finish,-0.363,-55.618,1.510,0.150,,,,,signoff_rtl26.rst
bands-1,rtl 27c7b60,eco,-0.108,-3.753,1.205,0.094,,,,,signoff_rtl26.rst
bands-1,rtl 27c7b60,finish,-0.046,-0.139,1.319,0.151,,,,,signoff_rtl26.rst
bands-2,rtl 27c7b60,finish,-0.027,-0.100,1.290,0.151,,,,,signoff_rtl26.rst
rtl-26,rtl 1899799,cts,0.357,0.0,1.222,0.100,,,,,signoff_rtl26.rst
rtl-26,rtl 1899799,global_route,,,,,5346,,,,signoff_rtl26.rst
rtl-26,rtl 1899799,route,-2.625,-48.637,1.515,0.043,,,,,signoff_rtl26.rst
rtl-26,rtl 1899799,eco,-0.008,-0.013,1.279,0.084,,,,,signoff_rtl26.rst
rtl-26,rtl 1899799,finish,0.020,0.0,1.436,0.150,,,,,signoff_rtl26.rst
rtl-26,rtl 1899799,hold_eco,0.062,0.0,1.456,0.111,,0,,,signoff_rtl26.rst
rtl-27,rtl 1899799,cts,0.357,0.0,1.222,0.100,,,,,signoff_rtl27.rst
rtl-27,rtl 1899799,global_route,,,,,5346,,,,signoff_rtl27.rst
rtl-27,rtl 1899799,route,-2.625,-48.637,1.515,0.043,,,,,signoff_rtl27.rst
rtl-27,rtl 1899799,eco,-0.008,-0.013,1.279,0.084,,,,,signoff_rtl27.rst
rtl-27,rtl 1899799,finish,0.020,0.0,1.436,0.150,,,,,signoff_rtl27.rst
rtl-27,rtl 1899799,hold_eco_first,-0.096,-0.515,1.463,0.326,,,,,signoff_rtl27.rst
rtl-27,rtl 1899799,hold_eco,0.060,0.0,1.464,0.109,,0,,,signoff_rtl27.rst
