spare,master,x_um,y_um,drives,register,distance_um
spare_g0014_buf,BUFx8_ASAP7_75t_L,58.536,108.270,eco_b1_tap_1,-,8.6
spare_g0012_buf,BUFx8_ASAP7_75t_L,34.560,86.940,eco_b1_tap_2,-,28.8
spare_g0010_buf,BUFx8_ASAP7_75t_L,68.202,71.280,eco_b1_tap_3,-,25.5
spare_g0022_buf,BUFx8_ASAP7_75t_L,35.532,132.030,eco_b1_tap_4,-,36.2
spare_g0009_buf,BUFx8_ASAP7_75t_L,44.172,49.950,eco_b1_tap_5,-,38.5
spare_g0012_ao22,AO22x2_ASAP7_75t_L,35.478,86.670,eco_b1_16,u_engine_registers.g_counter[9].count[1]$_DFF_P_,29.2
spare_g0014_xnor2,XNOR2x2_ASAP7_75t_L,58.590,109.350,eco_b1_17,u_engine_registers.g_counter[9].count[1]$_DFF_P_,10.9
spare_g0012_and2,AND2x4_ASAP7_75t_L,34.614,87.210,eco_b1_18,u_engine_registers.g_counter[9].count[1]$_DFF_P_,29.1
spare_g0014_and2,AND2x4_ASAP7_75t_L,58.590,109.080,eco_b1_19,u_engine_registers.g_counter[9].count[1]$_DFF_P_,16.3
spare_g0014_ao22,AO22x2_ASAP7_75t_L,59.346,108.810,eco_b1_20,u_engine_registers.g_counter[9].count[1]$_DFF_P_,12.8
spare_g0014_aoi21,AOI21x1_ASAP7_75t_L,59.130,109.080,eco_b1_33,u_engine_registers.g_counter[9].count[2]$_DFF_P_,10.4
spare_g0010_and2,AND2x4_ASAP7_75t_L,68.256,72.090,eco_b1_34,u_engine_registers.g_counter[9].count[2]$_DFF_P_,42.7
spare_g0013_and2,AND2x4_ASAP7_75t_L,91.044,94.770,eco_b1_35,u_engine_registers.g_counter[9].count[2]$_DFF_P_,1.6
spare_g0013_ao22,AO22x2_ASAP7_75t_L,91.530,93.690,eco_b1_36,u_engine_registers.g_counter[9].count[2]$_DFF_P_,44.1
spare_g0012_xnor2,XNOR2x2_ASAP7_75t_L,34.560,87.480,eco_b1_46,u_engine_registers.g_counter[9].count[0]$_DFF_P_,36.9
spare_g0022_and2,AND2x4_ASAP7_75t_L,35.262,131.760,eco_b1_47,u_engine_registers.g_counter[9].count[0]$_DFF_P_,0.4
spare_g0022_ao22,AO22x2_ASAP7_75t_L,35.100,131.490,eco_b1_48,u_engine_registers.g_counter[9].count[0]$_DFF_P_,50.9
spare_g0012_aoi21,AOI21x1_ASAP7_75t_L,35.208,86.940,eco_b1_55,u_engine_registers.g_counter[0].count[0]$_DFF_P_,18.1
spare_g0009_ao22,AO22x2_ASAP7_75t_L,45.090,49.680,eco_b1_56,u_engine_registers.g_counter[0].count[0]$_DFF_P_,54.4
spare_g0010_aoi21,AOI21x1_ASAP7_75t_L,68.850,71.280,eco_b1_63,u_engine_registers.g_counter[1].count[0]$_DFF_P_,37.1
spare_g0023_ao22,AO22x2_ASAP7_75t_L,81.108,131.490,eco_b1_64,u_engine_registers.g_counter[1].count[0]$_DFF_P_,65.4
spare_g0025_aoi21,AOI21x1_ASAP7_75t_L,59.184,154.980,eco_b1_71,u_engine_registers.g_counter[2].count[0]$_DFF_P_,0.5
spare_g0025_ao22,AO22x2_ASAP7_75t_L,59.346,154.710,eco_b1_72,u_engine_registers.g_counter[2].count[0]$_DFF_P_,67.6
spare_g0022_aoi21,AOI21x1_ASAP7_75t_L,36.126,131.220,eco_b1_79,u_engine_registers.g_counter[3].count[0]$_DFF_P_,42.0
spare_g0016_ao22,AO22x2_ASAP7_75t_L,121.014,112.320,eco_b1_80,u_engine_registers.g_counter[3].count[0]$_DFF_P_,82.8
spare_g0012_oai21,OAI21x1_ASAP7_75t_L,35.154,86.130,eco_b1_87,u_engine_registers.g_counter[4].count[0]$_DFF_P_,15.8
spare_g0028_ao22,AO22x2_ASAP7_75t_L,35.208,178.470,eco_b1_88,u_engine_registers.g_counter[4].count[0]$_DFF_P_,84.0
spare_g0009_aoi21,AOI21x1_ASAP7_75t_L,44.820,49.950,eco_b1_95,u_engine_registers.g_counter[5].count[0]$_DFF_P_,56.0
spare_g0026_ao22,AO22x2_ASAP7_75t_L,10.746,158.490,eco_b1_96,u_engine_registers.g_counter[5].count[0]$_DFF_P_,85.4
spare_g0007_aoi21,AOI21x1_ASAP7_75t_L,0.918,46.980,eco_b1_103,u_engine_registers.g_counter[6].count[0]$_DFF_P_,0.6
spare_g0007_ao22,AO22x2_ASAP7_75t_L,1.188,46.710,eco_b1_104,u_engine_registers.g_counter[6].count[0]$_DFF_P_,92.5
spare_g0013_aoi21,AOI21x1_ASAP7_75t_L,91.098,95.040,eco_b1_111,u_engine_registers.g_counter[7].count[0]$_DFF_P_,44.5
spare_g0005_ao22,AO22x2_ASAP7_75t_L,67.284,25.920,eco_b1_112,u_engine_registers.g_counter[7].count[0]$_DFF_P_,95.6
spare_g0016_aoi21,AOI21x1_ASAP7_75t_L,121.338,112.590,eco_b1_119,u_engine_registers.g_counter[8].count[0]$_DFF_P_,81.3
spare_g0023_aoi21,AOI21x1_ASAP7_75t_L,82.134,131.220,eco_b1_120,u_engine_registers.g_counter[8].count[0]$_DFF_P_,60.8
