_00102_ _26649_
_00742_ rev_b_overflow[2]
_01344_ _26623_
_01695_ _19115_
_02370_ u_bus_stage.dl_out[358]
_02764_ net9556
_02776_ bank_data[166]
_02778_ net8354
_02875_ _32960_
_02878_ _27163_
_02889_ clknet_leaf_17_g_ring_engine[1].u_ring_engine/engine_clk
_02889_ g_ring_engine[0].u_ring_engine/_2385_
_03089_ _26641_
_03514_ clknet_leaf_19_g_ring_engine[1].u_ring_engine/engine_clk
_04454_ _26783_
_04662_ net9682
_04704_ net7413
_04778_ net7455
_04780_ clknet_1_1__leaf_g_ring_engine[4].u_ring_engine/engine_clk
_04826_ net12886
_05059_ rev_b__33056_
_05188_ _20020_
_05441_ _05659_
_05611_ g_ring_engine[6].u_ring_engine/_0470_
_05643_ net8967
_06282_ rev_b__33053_
_06407_ net9670
_06448_ clknet_4_3__leaf_clk_regs
_06596_ _26904_
_06692_ _26957_
_08410_ _33303_
_09214_ _30644_
_09400_ net9683
_11217_ _26783_
_17204_ _18982_
_17406_ scaled_diff[26]
_18076_ _26798_
_18975_ _26733_
_19115_ _30627_
_19711_ _19896_
_19902_ _26648_
_20947_ _26870_
_23609_ _32152_
_23932_ rev_b__33054_
_23982_ _26798_
_24867_ seed_p[244]
_26623_ net13685
_26629_ _30533_
_26640_ clknet_1_0__leaf_g_ring_engine[6].u_ring_engine/g_lane[0].u_phase_lane.load_clk
_26641_ g_ring_engine[6].u_ring_engine/_2906_
_26645_ g_ring_engine[5].u_ring_engine/rev_b__4197_
_26649_ g_ring_engine[1].u_ring_engine/_3562_
_26691_ net9674
_26783_ g_ring_engine[2].u_ring_engine/_0327_
_26783_ g_ring_engine[2].u_ring_engine/_0424_
_26783_ g_ring_engine[6].u_ring_engine/_2406_
_26783_ net14541
_26783_ seed_d[495]
_26818_ g_ring_engine[1].u_ring_engine/_0269_
_26818_ net9379
_26846_ bank_data[249]
_26857_ net17871
_26858_ g_ring_engine[1].u_ring_engine/_3573_
_26870_ g_ring_engine[1].u_ring_engine/_1478_
_26904_ net13844
_26905_ bank_data[153]
_26909_ clknet_leaf_17_clk_regs
_26919_ net14485
_26924_ _26957_
_26931_ rev_b__33056_
_26944_ bank_data[273]
_26959_ _26960_
_26975_ net83
_27016_ bank_data[218]
_29974_ _31307_
_30252_ net9025
_30432_ net18077
_30691_ net9683
_30929_ net9651
_30971_ net11738
_31081_ g_ring_engine[4].u_ring_engine/rev_b_overflow$_DFFE_PP__QN
_31620_ u_bus_stage.dl_out[276]
_32077_ rev_b_overflow[2]
_32462_ rev_b__33054_
bank_data[12]
bank_data[165] g_ring_engine[3].u_ring_engine/_4095_
bank_data[173] u_bus_stage.dl_out[350]
bank_data[189] bank_data[205]
bank_data[194] g_ring_engine[5].u_ring_engine/net11654
bank_data[197] net181
bank_data[206] g_ring_engine[5].u_ring_engine/rev_b__4203_
bank_data[213] g_ring_engine[4].u_ring_engine/_4146_
bank_data[215] net556
bank_data[218] bank_data[251]
bank_data[221] bank_data[231]
bank_data[221] bank_data[231]
bank_data[27] net43
bank_data[305] bank_data[350]
bank_data[326] net9430
bank_data[63] net15222
g_ring_engine[5].u_ring_engine/rev_b__0900_
g_ring_engine[7].u_ring_engine/acc_q[21]
clknet_1_0__leaf_g_ring_engine[5].u_ring_engine/engine_clk g_ring_engine[5].u_ring_engine/_0149_
clknet_1_1__leaf_g_ring_engine[1].u_ring_engine/engine_clk net17839
clknet_4_2__leaf_clk_regs seed_d[175]
clknet_leaf_109_clk_regs net214
clknet_leaf_23_g_ring_engine[1].u_ring_engine/engine_clk net9541
clknet_leaf_23_g_ring_engine[3].u_ring_engine/engine_clk g_ring_engine[3].u_ring_engine/_1055_
clknet_leaf_23_g_ring_engine[3].u_ring_engine/engine_clk g_ring_engine[3].u_ring_engine/_3826_
clknet_leaf_7_g_ring_engine[7].u_ring_engine/g_lane[0].u_phase_lane.load_clk g_ring_engine[7].u_ring_engine/_3422_
clknet_leaf_86_clk_regs g_ring_engine[7].u_ring_engine/_0832_
clknet_leaf_87_clk_regs g_ring_engine[6].u_ring_engine/_0641_
clknet_leaf_87_clk_regs g_ring_engine[6].u_ring_engine/_1599_
g_ring_engine[0].u_ring_engine/_0250_ g_ring_engine[0].u_ring_engine/_1523_
g_ring_engine[0].u_ring_engine/_4074_ g_ring_engine[0].u_ring_engine/_4101_
g_ring_engine[1].u_ring_engine/_4078_ g_ring_engine[1].u_ring_engine/_4225_
g_ring_engine[1].u_ring_engine/_4222_ g_ring_engine[1].u_ring_engine/_4226_
g_ring_engine[1].u_ring_engine/_4225_ g_ring_engine[1].u_ring_engine/acc_i[6]
g_ring_engine[1].u_ring_engine/_4226_ net17154
g_ring_engine[2].u_ring_engine/_0091_ g_ring_engine[2].u_ring_engine/_0694_
g_ring_engine[2].u_ring_engine/_0091_ g_ring_engine[2].u_ring_engine/_3803_
g_ring_engine[2].u_ring_engine/_1878_ u_bus_stage.dl_out[253]
g_ring_engine[2].u_ring_engine/_4005_ g_ring_engine[2].u_ring_engine/_4030_
g_ring_engine[2].u_ring_engine/rev_b__4203_ net16319
g_ring_engine[3].u_ring_engine/_0692_ net9568
g_ring_engine[3].u_ring_engine/_2010_ u_bus_stage.dl_out[405]
g_ring_engine[3].u_ring_engine/_4098_ g_ring_engine[3].u_ring_engine/acc_q[21]
g_ring_engine[3].u_ring_engine/net14446 net485
g_ring_engine[3].u_ring_engine/rev_b_overflow$_DFFE_PP__QN seed_q[448]
g_ring_engine[4].u_ring_engine/_0084_ net9744
g_ring_engine[4].u_ring_engine/_1338_ net9744
g_ring_engine[4].u_ring_engine/_1735_ net9744
g_ring_engine[4].u_ring_engine/_2496_ net7433
g_ring_engine[4].u_ring_engine/_3271_ net7433
g_ring_engine[4].u_ring_engine/_3383_ net7446
g_ring_engine[4].u_ring_engine/_4110_ g_ring_engine[4].u_ring_engine/acc_q[15]
g_ring_engine[4].u_ring_engine/acc_q[9] g_ring_engine[4].u_ring_engine/net11332
g_ring_engine[5].u_ring_engine/_0715_ net18070
g_ring_engine[5].u_ring_engine/_2724_ net11759
g_ring_engine[5].u_ring_engine/_2813_ u_bus_stage.dl_out[181]
g_ring_engine[5].u_ring_engine/_3822_ net8829
g_ring_engine[5].u_ring_engine/_4015_ g_ring_engine[5].u_ring_engine/_4225_
g_ring_engine[5].u_ring_engine/_4083_ g_ring_engine[5].u_ring_engine/_4099_
g_ring_engine[5].u_ring_engine/_4095_ g_ring_engine[5].u_ring_engine/_4099_
g_ring_engine[5].u_ring_engine/u_bank.write_en net17177
g_ring_engine[6].u_ring_engine/_0787_ net9707
g_ring_engine[6].u_ring_engine/_1306_ net9707
g_ring_engine[6].u_ring_engine/_4051_ net14374
g_ring_engine[6].u_ring_engine/acc_i[20] net602
g_ring_engine[7].u_ring_engine/_0859_ g_ring_engine[7].u_ring_engine/_4078_
g_ring_engine[7].u_ring_engine/_2540_ u_bus_stage.dl_out[394]
g_ring_engine[7].u_ring_engine/_2582_ u_bus_stage.dl_out[375]
g_ring_engine[7].u_ring_engine/_4231_ g_ring_engine[7].u_ring_engine/net13477
g_ring_engine[7].u_ring_engine/u_bank.write_en net339
net10903 net9556
net13253 seed_p[247]
net14381 rev_b_overflow[2]
net14511 net8472
net8269 net8472
net8269 net9730
net8363 net9313
net8505 u_bus_stage.dl_out[263]
net8727 net9556
net8829 net9736
net9359 net9539
_05441_ _05659_
_06232_ seed_d[227]
_08410_ _33303_
_20020_ _20026_
_26623_ bank_data[77]
_26629_ _26668_
_26629_ rev_b_overflow[6]
_26641_ g_ring_engine[6].u_ring_engine/acc_i[5]
_26645_ g_ring_engine[5].u_ring_engine/rev_b__4197_
_26668_ bank_data[119]
_26694_ _26944_
_26747_ _27108_
_26747_ bank_data[11]
_26783_ bank_data[160]
_26798_ _26861_
_26798_ bank_data[114]
_26909_ bank_data[321]
_32152_ _32165_
bank_data[205] g_ring_engine[4].u_ring_engine/_0859_
bank_data[218] bank_data[251]
bank_data[46] g_ring_engine[1].u_ring_engine/_1323_
bank_data[76] g_ring_engine[1].u_ring_engine/net11830
clknet_4_2__leaf_clk_regs g_ring_engine[1].u_ring_engine/acc_q[3]
clknet_leaf_30_clk_regs net10781
clknet_leaf_7_g_ring_engine[7].u_ring_engine/g_lane[0].u_phase_lane.load_clk seed_q[901]
g_ring_engine[1].u_ring_engine/_4235_ g_ring_engine[1].u_ring_engine/rev_b__4223_
g_ring_engine[2].u_ring_engine/_4099_ g_ring_engine[2].u_ring_engine/_4121_
g_ring_engine[5].u_ring_engine/_4020_ g_ring_engine[5].u_ring_engine/_4222_
g_ring_engine[7].u_ring_engine/_4035_ g_ring_engine[7].u_ring_engine/_4054_
g_ring_engine[7].u_ring_engine/_4035_ g_ring_engine[7].u_ring_engine/_4054_
g_ring_engine[7].u_ring_engine/_4051_ g_ring_engine[7].u_ring_engine/_4224_
net10054 net10066
net15317 net17798
_26935_ clknet_1_0__leaf_g_ring_engine[1].u_ring_engine/g_lane[0].u_phase_lane.load_clk
_26935_ dl_in[182]
_27144_ net8384
bank_data[330] g_ring_engine[6].u_ring_engine/_0647_
g_ring_engine[1].u_ring_engine/_4078_ g_ring_engine[1].u_ring_engine/acc_i[1]
bank_data[221] rev_b__33056_
