# CLOCK
create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Functional mode holds scan off and the reset synchronizer in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUS PORTS
# Port delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# BUS PORT BUDGETS
# Written by scripts/bus_plan.py from flat timing of the routed layouts at b34eb5c.
# Each range of pins along the edge keeps the margins of doc/bus_plan.rst.
set_input_delay {*}$core -max 429 [get_ports {dsp_data[0] dsp_data[1] dsp_data[2] dsp_data[3]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[0] dsp_data[1] dsp_data[2] dsp_data[3]}]
set_input_delay {*}$core -max 414 [get_ports {dsp_data[4] dsp_data[5]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[4] dsp_data[5]}]
set_input_delay {*}$core -max 454 [get_ports {dsp_data[6] dsp_data[7]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[6] dsp_data[7]}]
set_input_delay {*}$core -max 426 [get_ports {dsp_data[8] dsp_data[9] dsp_data[10] dsp_data[11] dsp_data[12] dsp_data[13] dsp_data[14] dsp_data[15]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[8] dsp_data[9] dsp_data[10] dsp_data[11] dsp_data[12] dsp_data[13] dsp_data[14] dsp_data[15]}]
set_input_delay {*}$core -max 395 [get_ports {dsp_data[16]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[16]}]
set_input_delay {*}$core -max 456 [get_ports {dsp_data[17]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[17]}]
set_input_delay {*}$core -max 407 [get_ports {dsp_data[18] dsp_data[19]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[18] dsp_data[19]}]
set_input_delay {*}$core -max 451 [get_ports {dsp_data[20] dsp_data[21]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[20] dsp_data[21]}]
set_input_delay {*}$core -max 444 [get_ports {dsp_data[22] dsp_data[23]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[22] dsp_data[23]}]
set_input_delay {*}$core -max 422 [get_ports {dsp_data[24]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[24]}]
set_input_delay {*}$core -max 441 [get_ports {dsp_data[25]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[25]}]
set_input_delay {*}$core -max 438 [get_ports {dsp_data[26] dsp_data[27]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[26] dsp_data[27]}]
set_input_delay {*}$core -max 424 [get_ports {dsp_data[28] dsp_data[29] dsp_data[30] dsp_data[31]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[28] dsp_data[29] dsp_data[30] dsp_data[31]}]
set_input_delay {*}$core -max 406 [get_ports {dsp_data[32] dsp_data[33] dsp_data[34] dsp_data[35]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[32] dsp_data[33] dsp_data[34] dsp_data[35]}]
set_input_delay {*}$core -max 446 [get_ports {dsp_data[36] dsp_data[37] dsp_data[38] dsp_data[39]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[36] dsp_data[37] dsp_data[38] dsp_data[39]}]
set_input_delay {*}$core -max 439 [get_ports {dsp_data[40] dsp_data[41] dsp_data[42] dsp_data[43] dsp_data[44] dsp_data[45] dsp_data[46] dsp_data[47] dsp_data[48] dsp_data[49] dsp_data[50] dsp_data[51] dsp_data[52] dsp_data[53] dsp_data[54] dsp_data[55]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[40] dsp_data[41] dsp_data[42] dsp_data[43] dsp_data[44] dsp_data[45] dsp_data[46] dsp_data[47] dsp_data[48] dsp_data[49] dsp_data[50] dsp_data[51] dsp_data[52] dsp_data[53] dsp_data[54] dsp_data[55]}]
set_input_delay {*}$core -max 430 [get_ports {dsp_data[56] dsp_data[57] dsp_data[58] dsp_data[59] dsp_data[60] dsp_data[61] dsp_data[62] dsp_data[63] dsp_data[64] dsp_data[65] dsp_data[66] dsp_data[67] dsp_data[68] dsp_data[69] dsp_data[70] dsp_data[71] dsp_data[72] dsp_data[73] dsp_data[74] dsp_data[75] dsp_data[76] dsp_data[77] dsp_data[78] dsp_data[79]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[56] dsp_data[57] dsp_data[58] dsp_data[59] dsp_data[60] dsp_data[61] dsp_data[62] dsp_data[63] dsp_data[64] dsp_data[65] dsp_data[66] dsp_data[67] dsp_data[68] dsp_data[69] dsp_data[70] dsp_data[71] dsp_data[72] dsp_data[73] dsp_data[74] dsp_data[75] dsp_data[76] dsp_data[77] dsp_data[78] dsp_data[79]}]
set_input_delay {*}$core -max 438 [get_ports {dsp_data[80] dsp_data[81] dsp_data[82] dsp_data[83] dsp_data[84] dsp_data[85] dsp_data[86] dsp_data[87] dsp_data[88] dsp_data[89] dsp_data[90] dsp_data[91] dsp_data[92] dsp_data[93] dsp_data[94] dsp_data[95]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[80] dsp_data[81] dsp_data[82] dsp_data[83] dsp_data[84] dsp_data[85] dsp_data[86] dsp_data[87] dsp_data[88] dsp_data[89] dsp_data[90] dsp_data[91] dsp_data[92] dsp_data[93] dsp_data[94] dsp_data[95]}]
set_input_delay {*}$core -max 422 [get_ports {dsp_data[96] dsp_data[97] dsp_data[98] dsp_data[99] dsp_data[100] dsp_data[101] dsp_data[102] dsp_data[103] dsp_data[104] dsp_data[105] dsp_data[106] dsp_data[107] dsp_data[108] dsp_data[109] dsp_data[110] dsp_data[111] dsp_data[112] dsp_data[113] dsp_data[114] dsp_data[115] dsp_data[116] dsp_data[117] dsp_data[118] dsp_data[119]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[96] dsp_data[97] dsp_data[98] dsp_data[99] dsp_data[100] dsp_data[101] dsp_data[102] dsp_data[103] dsp_data[104] dsp_data[105] dsp_data[106] dsp_data[107] dsp_data[108] dsp_data[109] dsp_data[110] dsp_data[111] dsp_data[112] dsp_data[113] dsp_data[114] dsp_data[115] dsp_data[116] dsp_data[117] dsp_data[118] dsp_data[119]}]
set_input_delay {*}$core -max 419 [get_ports {dsp_data[120] dsp_data[121] dsp_data[122] dsp_data[123]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[120] dsp_data[121] dsp_data[122] dsp_data[123]}]
set_input_delay {*}$core -max 400 [get_ports {dsp_data[124] dsp_data[125]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[124] dsp_data[125]}]
set_input_delay {*}$core -max 388 [get_ports {dsp_data[126]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[126]}]
set_input_delay {*}$core -max 444 [get_ports {dsp_data[127]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_data[127]}]
set_input_delay {*}$core -max 450 [get_ports {dsp_last}]
set_input_delay {*}$core -min 0 [get_ports {dsp_last}]
set_output_delay {*}$core -max 394 [get_ports {dsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {dsp_ready}]
set_input_delay {*}$core -max 400 [get_ports {dsp_valid}]
set_input_delay {*}$core -min 0 [get_ports {dsp_valid}]
set_input_delay {*}$core -max 426 [get_ports {fti_data[0] fti_data[1] fti_data[2] fti_data[3]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[0] fti_data[1] fti_data[2] fti_data[3]}]
set_input_delay {*}$core -max 450 [get_ports {fti_data[4] fti_data[5]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[4] fti_data[5]}]
set_input_delay {*}$core -max 431 [get_ports {fti_data[6] fti_data[7]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[6] fti_data[7]}]
set_input_delay {*}$core -max 424 [get_ports {fti_data[8] fti_data[9] fti_data[10] fti_data[11]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[8] fti_data[9] fti_data[10] fti_data[11]}]
set_input_delay {*}$core -max 386 [get_ports {fti_data[12]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[12]}]
set_input_delay {*}$core -max 457 [get_ports {fti_data[13]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[13]}]
set_input_delay {*}$core -max 421 [get_ports {fti_data[14] fti_data[15]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[14] fti_data[15]}]
set_input_delay {*}$core -max 428 [get_ports {fti_data[16] fti_data[17] fti_data[18] fti_data[19] fti_data[20] fti_data[21] fti_data[22] fti_data[23] fti_data[24] fti_data[25] fti_data[26] fti_data[27] fti_data[28] fti_data[29] fti_data[30] fti_data[31] fti_data[32] fti_data[33] fti_data[34] fti_data[35] fti_data[36] fti_data[37] fti_data[38] fti_data[39] fti_data[40] fti_data[41] fti_data[42] fti_data[43] fti_data[44] fti_data[45] fti_data[46] fti_data[47] fti_data[48] fti_data[49] fti_data[50] fti_data[51] fti_data[52] fti_data[53] fti_data[54] fti_data[55] fti_data[56] fti_data[57] fti_data[58] fti_data[59] fti_data[60] fti_data[61] fti_data[62] fti_data[63] fti_data[64] fti_data[65] fti_data[66] fti_data[67] fti_data[68] fti_data[69] fti_data[70] fti_data[71] fti_data[72] fti_data[73] fti_data[74] fti_data[75] fti_data[76] fti_data[77] fti_data[78] fti_data[79] fti_data[80] fti_data[81] fti_data[82] fti_data[83] fti_data[84] fti_data[85] fti_data[86] fti_data[87] fti_data[88] fti_data[89] fti_data[90] fti_data[91] fti_data[92] fti_data[93] fti_data[94] fti_data[95]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[16] fti_data[17] fti_data[18] fti_data[19] fti_data[20] fti_data[21] fti_data[22] fti_data[23] fti_data[24] fti_data[25] fti_data[26] fti_data[27] fti_data[28] fti_data[29] fti_data[30] fti_data[31] fti_data[32] fti_data[33] fti_data[34] fti_data[35] fti_data[36] fti_data[37] fti_data[38] fti_data[39] fti_data[40] fti_data[41] fti_data[42] fti_data[43] fti_data[44] fti_data[45] fti_data[46] fti_data[47] fti_data[48] fti_data[49] fti_data[50] fti_data[51] fti_data[52] fti_data[53] fti_data[54] fti_data[55] fti_data[56] fti_data[57] fti_data[58] fti_data[59] fti_data[60] fti_data[61] fti_data[62] fti_data[63] fti_data[64] fti_data[65] fti_data[66] fti_data[67] fti_data[68] fti_data[69] fti_data[70] fti_data[71] fti_data[72] fti_data[73] fti_data[74] fti_data[75] fti_data[76] fti_data[77] fti_data[78] fti_data[79] fti_data[80] fti_data[81] fti_data[82] fti_data[83] fti_data[84] fti_data[85] fti_data[86] fti_data[87] fti_data[88] fti_data[89] fti_data[90] fti_data[91] fti_data[92] fti_data[93] fti_data[94] fti_data[95]}]
set_input_delay {*}$core -max 446 [get_ports {fti_data[96] fti_data[97] fti_data[98] fti_data[99]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[96] fti_data[97] fti_data[98] fti_data[99]}]
set_input_delay {*}$core -max 402 [get_ports {fti_data[100] fti_data[101] fti_data[102] fti_data[103]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[100] fti_data[101] fti_data[102] fti_data[103]}]
set_input_delay {*}$core -max 428 [get_ports {fti_data[104] fti_data[105] fti_data[106] fti_data[107] fti_data[108] fti_data[109] fti_data[110] fti_data[111]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[104] fti_data[105] fti_data[106] fti_data[107] fti_data[108] fti_data[109] fti_data[110] fti_data[111]}]
set_input_delay {*}$core -max 440 [get_ports {fti_data[112] fti_data[113] fti_data[114] fti_data[115] fti_data[116] fti_data[117] fti_data[118] fti_data[119]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[112] fti_data[113] fti_data[114] fti_data[115] fti_data[116] fti_data[117] fti_data[118] fti_data[119]}]
set_input_delay {*}$core -max 406 [get_ports {fti_data[120] fti_data[121] fti_data[122] fti_data[123] fti_data[124] fti_data[125] fti_data[126] fti_data[127]}]
set_input_delay {*}$core -min 0 [get_ports {fti_data[120] fti_data[121] fti_data[122] fti_data[123] fti_data[124] fti_data[125] fti_data[126] fti_data[127]}]
set_input_delay {*}$core -max 428 [get_ports {fti_last}]
set_input_delay {*}$core -min 0 [get_ports {fti_last}]
set_output_delay {*}$core -max 412 [get_ports {fti_ready}]
set_output_delay {*}$core -min 0 [get_ports {fti_ready}]
set_input_delay {*}$core -max 357 [get_ports {fti_valid}]
set_input_delay {*}$core -min 0 [get_ports {fti_valid}]
set_output_delay {*}$core -max 482 [get_ports {fto_data[0] fto_data[1] fto_data[2] fto_data[3] fto_data[4] fto_data[5] fto_data[6] fto_data[7] fto_data[8] fto_data[9] fto_data[10] fto_data[11] fto_data[12] fto_data[13] fto_data[14] fto_data[15] fto_data[16] fto_data[17] fto_data[18] fto_data[19] fto_data[20] fto_data[21] fto_data[22] fto_data[23] fto_data[24] fto_data[25] fto_data[26] fto_data[27] fto_data[28] fto_data[29] fto_data[30] fto_data[31] fto_data[32] fto_data[33] fto_data[34] fto_data[35] fto_data[36] fto_data[37] fto_data[38] fto_data[39] fto_data[40] fto_data[41] fto_data[42] fto_data[43] fto_data[44] fto_data[45] fto_data[46] fto_data[47] fto_data[48] fto_data[49] fto_data[50] fto_data[51] fto_data[52] fto_data[53] fto_data[54] fto_data[55] fto_data[56] fto_data[57] fto_data[58] fto_data[59] fto_data[60] fto_data[61] fto_data[62] fto_data[63] fto_data[64] fto_data[65] fto_data[66] fto_data[67] fto_data[68] fto_data[69] fto_data[70] fto_data[71]}]
set_output_delay {*}$core -min -25 [get_ports {fto_data[0] fto_data[1] fto_data[2] fto_data[3] fto_data[4] fto_data[5] fto_data[6] fto_data[7] fto_data[8] fto_data[9] fto_data[10] fto_data[11] fto_data[12] fto_data[13] fto_data[14] fto_data[15] fto_data[16] fto_data[17] fto_data[18] fto_data[19] fto_data[20] fto_data[21] fto_data[22] fto_data[23] fto_data[24] fto_data[25] fto_data[26] fto_data[27] fto_data[28] fto_data[29] fto_data[30] fto_data[31] fto_data[32] fto_data[33] fto_data[34] fto_data[35] fto_data[36] fto_data[37] fto_data[38] fto_data[39] fto_data[40] fto_data[41] fto_data[42] fto_data[43] fto_data[44] fto_data[45] fto_data[46] fto_data[47] fto_data[48] fto_data[49] fto_data[50] fto_data[51] fto_data[52] fto_data[53] fto_data[54] fto_data[55] fto_data[56] fto_data[57] fto_data[58] fto_data[59] fto_data[60] fto_data[61] fto_data[62] fto_data[63] fto_data[64] fto_data[65] fto_data[66] fto_data[67] fto_data[68] fto_data[69] fto_data[70] fto_data[71]}]
set_output_delay {*}$core -max 440 [get_ports {fto_data[72] fto_data[73] fto_data[74] fto_data[75]}]
set_output_delay {*}$core -min -19 [get_ports {fto_data[72] fto_data[73] fto_data[74] fto_data[75]}]
set_output_delay {*}$core -max 438 [get_ports {fto_data[76] fto_data[77]}]
set_output_delay {*}$core -min 0 [get_ports {fto_data[76] fto_data[77]}]
set_output_delay {*}$core -max 441 [get_ports {fto_data[78] fto_data[79]}]
set_output_delay {*}$core -min -40 [get_ports {fto_data[78] fto_data[79]}]
set_output_delay {*}$core -max 456 [get_ports {fto_data[80] fto_data[81] fto_data[82] fto_data[83] fto_data[84] fto_data[85] fto_data[86] fto_data[87] fto_data[88] fto_data[89] fto_data[90] fto_data[91] fto_data[92] fto_data[93] fto_data[94] fto_data[95] fto_data[96] fto_data[97] fto_data[98] fto_data[99] fto_data[100] fto_data[101] fto_data[102] fto_data[103] fto_data[104] fto_data[105] fto_data[106] fto_data[107] fto_data[108] fto_data[109] fto_data[110] fto_data[111] fto_data[112] fto_data[113] fto_data[114] fto_data[115] fto_data[116] fto_data[117] fto_data[118] fto_data[119] fto_data[120] fto_data[121] fto_data[122] fto_data[123] fto_data[124] fto_data[125] fto_data[126] fto_data[127]}]
set_output_delay {*}$core -min -29 [get_ports {fto_data[80] fto_data[81] fto_data[82] fto_data[83] fto_data[84] fto_data[85] fto_data[86] fto_data[87] fto_data[88] fto_data[89] fto_data[90] fto_data[91] fto_data[92] fto_data[93] fto_data[94] fto_data[95] fto_data[96] fto_data[97] fto_data[98] fto_data[99] fto_data[100] fto_data[101] fto_data[102] fto_data[103] fto_data[104] fto_data[105] fto_data[106] fto_data[107] fto_data[108] fto_data[109] fto_data[110] fto_data[111] fto_data[112] fto_data[113] fto_data[114] fto_data[115] fto_data[116] fto_data[117] fto_data[118] fto_data[119] fto_data[120] fto_data[121] fto_data[122] fto_data[123] fto_data[124] fto_data[125] fto_data[126] fto_data[127]}]
set_output_delay {*}$core -max 263 [get_ports {fto_last}]
set_output_delay {*}$core -min 0 [get_ports {fto_last}]
set_input_delay {*}$core -max 390 [get_ports {fto_ready}]
set_input_delay {*}$core -min 0 [get_ports {fto_ready}]
set_output_delay {*}$core -max 459 [get_ports {fto_valid}]
set_output_delay {*}$core -min 0 [get_ports {fto_valid}]
set_output_delay {*}$core -max 444 [get_ports {ret_data[0] ret_data[1] ret_data[2] ret_data[3] ret_data[4] ret_data[5] ret_data[6] ret_data[7] ret_data[8] ret_data[9] ret_data[10] ret_data[11] ret_data[12] ret_data[13] ret_data[14] ret_data[15] ret_data[16] ret_data[17] ret_data[18] ret_data[19] ret_data[20] ret_data[21] ret_data[22] ret_data[23] ret_data[24] ret_data[25] ret_data[26] ret_data[27] ret_data[28] ret_data[29] ret_data[30] ret_data[31] ret_data[32] ret_data[33] ret_data[34] ret_data[35] ret_data[36] ret_data[37] ret_data[38] ret_data[39] ret_data[40] ret_data[41] ret_data[42] ret_data[43] ret_data[44] ret_data[45] ret_data[46] ret_data[47] ret_data[48] ret_data[49] ret_data[50] ret_data[51] ret_data[52] ret_data[53] ret_data[54] ret_data[55] ret_data[56] ret_data[57] ret_data[58] ret_data[59] ret_data[60] ret_data[61] ret_data[62] ret_data[63] ret_data[64] ret_data[65] ret_data[66] ret_data[67] ret_data[68] ret_data[69] ret_data[70] ret_data[71] ret_data[72] ret_data[73] ret_data[74] ret_data[75] ret_data[76] ret_data[77] ret_data[78] ret_data[79] ret_data[80] ret_data[81] ret_data[82] ret_data[83] ret_data[84] ret_data[85] ret_data[86] ret_data[87] ret_data[88] ret_data[89] ret_data[90] ret_data[91] ret_data[92] ret_data[93] ret_data[94] ret_data[95] ret_data[96] ret_data[97] ret_data[98] ret_data[99] ret_data[100] ret_data[101] ret_data[102] ret_data[103] ret_data[104] ret_data[105] ret_data[106] ret_data[107] ret_data[108] ret_data[109] ret_data[110] ret_data[111] ret_data[112] ret_data[113] ret_data[114] ret_data[115] ret_data[116] ret_data[117] ret_data[118] ret_data[119] ret_data[120] ret_data[121] ret_data[122] ret_data[123] ret_data[124] ret_data[125] ret_data[126] ret_data[127]}]
set_output_delay {*}$core -min -5 [get_ports {ret_data[0] ret_data[1] ret_data[2] ret_data[3] ret_data[4] ret_data[5] ret_data[6] ret_data[7] ret_data[8] ret_data[9] ret_data[10] ret_data[11] ret_data[12] ret_data[13] ret_data[14] ret_data[15] ret_data[16] ret_data[17] ret_data[18] ret_data[19] ret_data[20] ret_data[21] ret_data[22] ret_data[23] ret_data[24] ret_data[25] ret_data[26] ret_data[27] ret_data[28] ret_data[29] ret_data[30] ret_data[31] ret_data[32] ret_data[33] ret_data[34] ret_data[35] ret_data[36] ret_data[37] ret_data[38] ret_data[39] ret_data[40] ret_data[41] ret_data[42] ret_data[43] ret_data[44] ret_data[45] ret_data[46] ret_data[47] ret_data[48] ret_data[49] ret_data[50] ret_data[51] ret_data[52] ret_data[53] ret_data[54] ret_data[55] ret_data[56] ret_data[57] ret_data[58] ret_data[59] ret_data[60] ret_data[61] ret_data[62] ret_data[63] ret_data[64] ret_data[65] ret_data[66] ret_data[67] ret_data[68] ret_data[69] ret_data[70] ret_data[71] ret_data[72] ret_data[73] ret_data[74] ret_data[75] ret_data[76] ret_data[77] ret_data[78] ret_data[79] ret_data[80] ret_data[81] ret_data[82] ret_data[83] ret_data[84] ret_data[85] ret_data[86] ret_data[87] ret_data[88] ret_data[89] ret_data[90] ret_data[91] ret_data[92] ret_data[93] ret_data[94] ret_data[95] ret_data[96] ret_data[97] ret_data[98] ret_data[99] ret_data[100] ret_data[101] ret_data[102] ret_data[103] ret_data[104] ret_data[105] ret_data[106] ret_data[107] ret_data[108] ret_data[109] ret_data[110] ret_data[111] ret_data[112] ret_data[113] ret_data[114] ret_data[115] ret_data[116] ret_data[117] ret_data[118] ret_data[119] ret_data[120] ret_data[121] ret_data[122] ret_data[123] ret_data[124] ret_data[125] ret_data[126] ret_data[127]}]
set_output_delay {*}$core -max 393 [get_ports {ret_last}]
set_output_delay {*}$core -min 0 [get_ports {ret_last}]
set_input_delay {*}$core -max 385 [get_ports {ret_ready}]
set_input_delay {*}$core -min 0 [get_ports {ret_ready}]
set_output_delay {*}$core -max 382 [get_ports {ret_valid}]
set_output_delay {*}$core -min 0 [get_ports {ret_valid}]

# CONTROL HANDSHAKE
# The control request comes from clk_ctl in the cluster and is synchronized here. The
# address, write and data inputs are steady while the request is high and are sampled
# only after the synchronized request, so each is bounded by one core period.
set_max_delay 714 -ignore_clock_latency -from [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_false_path -hold -from [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
# The acknowledge and read data are registered by the cluster in clk_core before
# they cross, so they have the bus budget.
set_output_delay {*}$core -max 450 [get_ports {ctl_ack ctl_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {ctl_ack ctl_rdata*}]

# RESET
# The reset pin is asynchronous and enters only its synchronizer.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# SCAN PORTS
# The chains carry no data with scan_en held at 0, so the scan ports get a small
# budget here and their real one in shift mode.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
