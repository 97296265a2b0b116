spare,master,x_um,y_um,drives,register,distance_um
spare_g0013_aoi21,AOI21xp5_ASAP7_75t_R,54.378,93.420,eco_b1_1,u_engine_registers.g_counter[0].count[0]$_DFF_P_,2.1
spare_g0013_ao22,AO22x1_ASAP7_75t_R,52.434,93.150,eco_b1_2,u_engine_registers.g_counter[0].count[0]$_DFF_P_,16.3
spare_g0021_aoi21,AOI21xp5_ASAP7_75t_R,43.740,122.310,eco_b1_3,u_engine_registers.g_counter[1].count[0]$_DFF_P_,1.0
spare_g0021_ao22,AO22x1_ASAP7_75t_R,44.064,121.770,eco_b1_4,u_engine_registers.g_counter[1].count[0]$_DFF_P_,23.3
spare_g0012_aoi21,AOI21xp5_ASAP7_75t_R,73.224,83.700,eco_b1_5,u_engine_registers.g_counter[2].count[0]$_DFF_P_,0.8
spare_g0012_ao22,AO22x1_ASAP7_75t_R,73.116,84.510,eco_b1_6,u_engine_registers.g_counter[2].count[0]$_DFF_P_,42.4
spare_g0007_aoi21,AOI21xp5_ASAP7_75t_R,44.010,55.080,eco_b1_7,u_engine_registers.g_counter[3].count[0]$_DFF_P_,0.4
spare_g0007_ao22,AO22x1_ASAP7_75t_R,44.010,55.350,eco_b1_8,u_engine_registers.g_counter[3].count[0]$_DFF_P_,43.0
spare_g0016_aoi21,AOI21xp5_ASAP7_75t_R,73.440,113.130,eco_b1_9,u_engine_registers.g_counter[4].count[0]$_DFF_P_,0.6
spare_g0016_ao22,AO22x1_ASAP7_75t_R,73.278,113.670,eco_b1_10,u_engine_registers.g_counter[4].count[0]$_DFF_P_,46.8
spare_g0015_aoi21,AOI21xp5_ASAP7_75t_R,90.936,102.330,eco_b1_11,u_engine_registers.g_counter[5].count[0]$_DFF_P_,0.8
spare_g0015_ao22,AO22x1_ASAP7_75t_R,91.584,102.330,eco_b1_12,u_engine_registers.g_counter[5].count[0]$_DFF_P_,55.6
spare_g0010_aoi21,AOI21xp5_ASAP7_75t_R,2.268,71.820,eco_b1_13,u_engine_registers.g_counter[6].count[0]$_DFF_P_,0.8
spare_g0010_ao22,AO22x1_ASAP7_75t_R,2.916,71.820,eco_b1_14,u_engine_registers.g_counter[6].count[0]$_DFF_P_,59.6
spare_g0029_aoi21,AOI21xp5_ASAP7_75t_R,52.272,152.280,eco_b1_15,u_engine_registers.g_counter[7].count[0]$_DFF_P_,0.8
spare_g0029_ao22,AO22x1_ASAP7_75t_R,52.920,152.280,eco_b1_16,u_engine_registers.g_counter[7].count[0]$_DFF_P_,51.6
spare_g0009_aoi21,AOI21xp5_ASAP7_75t_R,73.332,62.640,eco_b1_17,u_engine_registers.g_counter[8].count[0]$_DFF_P_,2.6
spare_g0009_ao22,AO22x1_ASAP7_75t_R,73.008,65.070,eco_b1_18,u_engine_registers.g_counter[8].count[0]$_DFF_P_,58.7
spare_g0031_inv,INVx1_ASAP7_75t_R,73.278,161.730,eco_b1_19,u_engine_registers.g_counter[9].count[0]$_DFF_P_,26.5
spare_g0029_inv,INVx1_ASAP7_75t_R,49.572,152.280,eco_b1_20,u_engine_registers.g_counter[9].count[0]$_DFF_P_,1.1
spare_g0029_and2,AND2x2_ASAP7_75t_R,50.544,152.280,eco_b1_21,u_engine_registers.g_counter[9].count[0]$_DFF_P_,23.4
spare_g0028_and2,AND2x2_ASAP7_75t_R,64.206,142.560,eco_b1_22,u_engine_registers.g_counter[9].count[0]$_DFF_P_,2.5
spare_g0028_ao22,AO22x1_ASAP7_75t_R,66.582,142.560,eco_b1_23,u_engine_registers.g_counter[9].count[0]$_DFF_P_,1.7
spare_g0028_inv,INVx1_ASAP7_75t_R,73.386,142.290,eco_b1_24,u_engine_registers.g_counter[9].count[0]$_DFF_P_,8.6
spare_g0028_xor2,XOR2xp5_ASAP7_75t_R,64.854,142.560,eco_b1_25,u_engine_registers.g_counter[9].count[0]$_DFF_P_,0.5
spare_g0028_xnor2,XNOR2xp5_ASAP7_75t_R,65.394,142.560,eco_b1_26,u_engine_registers.g_counter[9].count[0]$_DFF_P_,0.4
spare_g0028_aoi21,AOI21xp5_ASAP7_75t_R,65.934,142.560,eco_b1_27,u_engine_registers.g_counter[9].count[0]$_DFF_P_,59.0
spare_g0006_inv,INVx1_ASAP7_75t_R,69.066,44.280,eco_b1_28,u_engine_registers.g_counter[9].count[1]$_DFF_P_,3.5
spare_g0006_and2,AND2x2_ASAP7_75t_R,70.038,44.280,eco_b1_29,u_engine_registers.g_counter[9].count[1]$_DFF_P_,23.7
spare_g0009_and2,AND2x2_ASAP7_75t_R,74.034,63.990,eco_b1_30,u_engine_registers.g_counter[9].count[1]$_DFF_P_,21.2
spare_g0012_inv,INVx1_ASAP7_75t_R,72.306,83.430,eco_b1_31,u_engine_registers.g_counter[9].count[1]$_DFF_P_,1.9
spare_g0006_ao22,AO22x1_ASAP7_75t_R,72.414,44.280,eco_b1_32,u_engine_registers.g_counter[9].count[1]$_DFF_P_,40.8
spare_g0012_and2,AND2x2_ASAP7_75t_R,73.872,83.700,eco_b1_33,u_engine_registers.g_counter[9].count[1]$_DFF_P_,27.4
spare_g0011_inv,INVx1_ASAP7_75t_R,91.692,73.170,eco_b1_34,u_engine_registers.g_counter[9].count[1]$_DFF_P_,1.4
spare_g0011_and2,AND2x2_ASAP7_75t_R,92.070,74.520,eco_b1_35,u_engine_registers.g_counter[9].count[1]$_DFF_P_,1.1
spare_g0011_ao22,AO22x1_ASAP7_75t_R,91.206,74.250,eco_b1_36,u_engine_registers.g_counter[9].count[1]$_DFF_P_,64.6
spare_g0000_ao22,AO22x1_ASAP7_75t_R,32.886,5.940,eco_b1_37,u_engine_registers.g_counter[9].count[2]$_DFF_P_,59.9
spare_g0004_ao22,AO22x1_ASAP7_75t_R,73.872,24.840,eco_b1_38,u_engine_registers.g_counter[9].count[2]$_DFF_P_,37.7
spare_g0002_inv,INVx1_ASAP7_75t_R,63.018,14.580,eco_b1_39,u_engine_registers.g_counter[9].count[2]$_DFF_P_,0.5
spare_g0002_ao22,AO22x1_ASAP7_75t_R,62.856,15.120,eco_b1_40,u_engine_registers.g_counter[9].count[2]$_DFF_P_,36.5
spare_g0005_aoi21,AOI21xp5_ASAP7_75t_R,45.684,34.290,eco_b1_41,u_engine_registers.g_counter[9].count[2]$_DFF_P_,1.0
spare_g0007_inv,INVx1_ASAP7_75t_R,44.172,54.540,eco_b1_42,u_engine_registers.g_counter[9].count[2]$_DFF_P_,22.8
spare_g0005_xor2,XOR2xp5_ASAP7_75t_R,46.008,33.750,eco_b1_43,u_engine_registers.g_counter[9].count[2]$_DFF_P_,0.6
spare_g0005_xnor2,XNOR2xp5_ASAP7_75t_R,46.332,34.020,eco_b1_44,u_engine_registers.g_counter[9].count[2]$_DFF_P_,2.5
spare_g0005_inv,INVx1_ASAP7_75t_R,44.010,34.020,eco_b1_45,u_engine_registers.g_counter[9].count[2]$_DFF_P_,3.3
spare_g0005_and2,AND2x2_ASAP7_75t_R,45.144,34.830,eco_b1_46,u_engine_registers.g_counter[9].count[2]$_DFF_P_,1.3
spare_g0005_ao22,AO22x1_ASAP7_75t_R,45.576,35.640,eco_b1_47,u_engine_registers.g_counter[9].count[2]$_DFF_P_,67.0
