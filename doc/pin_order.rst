.. Written by scripts/pin_order.tcl from the routed database. make pin-order-check compares it with the database.

pct_evr pin order
=================

The table gives every signal port of pct_evr with the side, layer and centre of
its pin, in um from the lower left corner of the die. Ports run from west to east
on the north and south sides and from south to north on the east and west sides.
The supply pins VDD and VSS are the TopMetal1 straps described in "pct_evr
integration notes".

=====  ================  =========  ======  ========  ========
side   port              interface  layer   x (um)    y (um)
=====  ================  =========  ======  ========  ========
north  range_data[0]     range      Metal2  360.960   1832.800
north  range_data[1]     range      Metal2  361.920   1832.800
north  range_data[2]     range      Metal2  362.880   1832.800
north  range_data[3]     range      Metal2  363.840   1832.800
north  range_data[4]     range      Metal2  364.800   1832.800
north  range_data[5]     range      Metal2  365.760   1832.800
north  range_data[6]     range      Metal2  366.720   1832.800
north  range_data[7]     range      Metal2  367.680   1832.800
north  range_data[8]     range      Metal2  368.640   1832.800
north  range_data[9]     range      Metal2  369.600   1832.800
north  range_data[10]    range      Metal2  370.560   1832.800
north  range_data[11]    range      Metal2  371.520   1832.800
north  range_data[12]    range      Metal2  372.480   1832.800
north  range_data[13]    range      Metal2  373.440   1832.800
north  range_data[14]    range      Metal2  374.400   1832.800
north  range_data[15]    range      Metal2  375.360   1832.800
north  range_data[16]    range      Metal2  376.320   1832.800
north  range_data[17]    range      Metal2  377.280   1832.800
north  range_data[18]    range      Metal2  378.240   1832.800
north  range_data[19]    range      Metal2  379.200   1832.800
north  range_data[20]    range      Metal2  380.160   1832.800
north  range_data[21]    range      Metal2  381.120   1832.800
north  range_data[22]    range      Metal2  382.080   1832.800
north  range_data[23]    range      Metal2  383.040   1832.800
north  range_data[24]    range      Metal2  384.000   1832.800
north  range_valid       range      Metal2  384.960   1832.800
north  pt_in_data[0]     pt_in      Metal2  782.880   1832.800
north  pt_in_data[1]     pt_in      Metal2  783.840   1832.800
north  pt_in_data[2]     pt_in      Metal2  784.800   1832.800
north  pt_in_data[3]     pt_in      Metal2  785.760   1832.800
north  pt_in_data[4]     pt_in      Metal2  786.720   1832.800
north  pt_in_data[5]     pt_in      Metal2  787.680   1832.800
north  pt_in_data[6]     pt_in      Metal2  788.640   1832.800
north  pt_in_data[7]     pt_in      Metal2  789.600   1832.800
north  pt_in_data[8]     pt_in      Metal2  790.560   1832.800
north  pt_in_data[9]     pt_in      Metal2  791.520   1832.800
north  pt_in_data[10]    pt_in      Metal2  792.480   1832.800
north  pt_in_data[11]    pt_in      Metal2  793.440   1832.800
north  pt_in_data[12]    pt_in      Metal2  794.400   1832.800
north  pt_in_data[13]    pt_in      Metal2  795.360   1832.800
north  pt_in_data[14]    pt_in      Metal2  796.320   1832.800
north  pt_in_data[15]    pt_in      Metal2  797.280   1832.800
north  pt_in_data[16]    pt_in      Metal2  798.240   1832.800
north  pt_in_data[17]    pt_in      Metal2  799.200   1832.800
north  pt_in_data[18]    pt_in      Metal2  800.160   1832.800
north  pt_in_data[19]    pt_in      Metal2  801.120   1832.800
north  pt_in_data[20]    pt_in      Metal2  802.080   1832.800
north  pt_in_data[21]    pt_in      Metal2  803.040   1832.800
north  pt_in_data[22]    pt_in      Metal2  804.000   1832.800
north  pt_in_data[23]    pt_in      Metal2  804.960   1832.800
north  pt_in_data[24]    pt_in      Metal2  805.920   1832.800
north  pt_in_data[25]    pt_in      Metal2  806.880   1832.800
north  pt_in_data[26]    pt_in      Metal2  807.840   1832.800
north  pt_in_data[27]    pt_in      Metal2  808.800   1832.800
north  pt_in_data[28]    pt_in      Metal2  809.760   1832.800
north  pt_in_data[29]    pt_in      Metal2  810.720   1832.800
north  pt_in_data[30]    pt_in      Metal2  811.680   1832.800
north  pt_in_data[31]    pt_in      Metal2  812.640   1832.800
north  pt_in_data[32]    pt_in      Metal2  813.600   1832.800
north  pt_in_data[33]    pt_in      Metal2  814.560   1832.800
north  pt_in_data[34]    pt_in      Metal2  815.520   1832.800
north  pt_in_data[35]    pt_in      Metal2  816.480   1832.800
north  pt_in_data[36]    pt_in      Metal2  817.440   1832.800
north  pt_in_data[37]    pt_in      Metal2  818.400   1832.800
north  pt_in_data[38]    pt_in      Metal2  819.360   1832.800
north  pt_in_data[39]    pt_in      Metal2  820.320   1832.800
north  pt_in_data[40]    pt_in      Metal2  821.280   1832.800
north  pt_in_data[41]    pt_in      Metal2  822.240   1832.800
north  pt_in_data[42]    pt_in      Metal2  823.200   1832.800
north  pt_in_data[43]    pt_in      Metal2  824.160   1832.800
north  pt_in_data[44]    pt_in      Metal2  825.120   1832.800
north  pt_in_data[45]    pt_in      Metal2  826.080   1832.800
north  pt_in_data[46]    pt_in      Metal2  827.040   1832.800
north  pt_in_data[47]    pt_in      Metal2  828.000   1832.800
north  pt_in_data[48]    pt_in      Metal2  828.960   1832.800
north  pt_in_data[49]    pt_in      Metal2  829.920   1832.800
north  pt_in_data[50]    pt_in      Metal2  830.880   1832.800
north  pt_in_data[51]    pt_in      Metal2  831.840   1832.800
north  pt_in_data[52]    pt_in      Metal2  832.800   1832.800
north  pt_in_data[53]    pt_in      Metal2  833.760   1832.800
north  pt_in_data[54]    pt_in      Metal2  834.720   1832.800
north  pt_in_data[55]    pt_in      Metal2  835.680   1832.800
north  pt_in_data[56]    pt_in      Metal2  836.640   1832.800
north  pt_in_data[57]    pt_in      Metal2  837.600   1832.800
north  pt_in_data[58]    pt_in      Metal2  838.560   1832.800
north  pt_in_data[59]    pt_in      Metal2  839.520   1832.800
north  pt_in_data[60]    pt_in      Metal2  840.480   1832.800
north  pt_in_data[61]    pt_in      Metal2  841.440   1832.800
north  pt_in_data[62]    pt_in      Metal2  842.400   1832.800
north  pt_in_data[63]    pt_in      Metal2  843.360   1832.800
north  pt_in_data[64]    pt_in      Metal2  844.320   1832.800
north  pt_in_data[65]    pt_in      Metal2  845.280   1832.800
north  pt_in_data[66]    pt_in      Metal2  846.240   1832.800
north  pt_in_data[67]    pt_in      Metal2  847.200   1832.800
north  pt_in_data[68]    pt_in      Metal2  848.160   1832.800
north  pt_in_data[69]    pt_in      Metal2  849.120   1832.800
north  pt_in_data[70]    pt_in      Metal2  850.080   1832.800
north  pt_in_data[71]    pt_in      Metal2  851.040   1832.800
north  pt_in_data[72]    pt_in      Metal2  852.000   1832.800
north  pt_in_data[73]    pt_in      Metal2  852.960   1832.800
north  pt_in_data[74]    pt_in      Metal2  853.920   1832.800
north  pt_in_data[75]    pt_in      Metal2  854.880   1832.800
north  pt_in_data[76]    pt_in      Metal2  855.840   1832.800
north  pt_in_data[77]    pt_in      Metal2  856.800   1832.800
north  pt_in_data[78]    pt_in      Metal2  857.760   1832.800
north  pt_in_data[79]    pt_in      Metal2  858.720   1832.800
north  pt_in_data[80]    pt_in      Metal2  859.680   1832.800
north  pt_in_data[81]    pt_in      Metal2  860.640   1832.800
north  pt_in_data[82]    pt_in      Metal2  861.600   1832.800
north  pt_in_data[83]    pt_in      Metal2  862.560   1832.800
north  pt_in_data[84]    pt_in      Metal2  863.520   1832.800
north  pt_in_data[85]    pt_in      Metal2  864.480   1832.800
north  pt_in_data[86]    pt_in      Metal2  865.440   1832.800
north  pt_in_data[87]    pt_in      Metal2  866.400   1832.800
north  pt_in_data[88]    pt_in      Metal2  867.360   1832.800
north  pt_in_data[89]    pt_in      Metal2  868.320   1832.800
north  pt_in_data[90]    pt_in      Metal2  869.280   1832.800
north  pt_in_data[91]    pt_in      Metal2  870.240   1832.800
north  pt_in_data[92]    pt_in      Metal2  871.200   1832.800
north  pt_in_data[93]    pt_in      Metal2  872.160   1832.800
north  pt_in_data[94]    pt_in      Metal2  873.120   1832.800
north  pt_in_data[95]    pt_in      Metal2  874.080   1832.800
north  pt_in_data[96]    pt_in      Metal2  875.040   1832.800
north  pt_in_data[97]    pt_in      Metal2  876.000   1832.800
north  pt_in_data[98]    pt_in      Metal2  876.960   1832.800
north  pt_in_data[99]    pt_in      Metal2  877.920   1832.800
north  pt_in_data[100]   pt_in      Metal2  878.880   1832.800
north  pt_in_data[101]   pt_in      Metal2  879.840   1832.800
north  pt_in_data[102]   pt_in      Metal2  880.800   1832.800
north  pt_in_data[103]   pt_in      Metal2  881.760   1832.800
north  pt_in_data[104]   pt_in      Metal2  882.720   1832.800
north  pt_in_data[105]   pt_in      Metal2  883.680   1832.800
north  pt_in_data[106]   pt_in      Metal2  884.640   1832.800
north  pt_in_data[107]   pt_in      Metal2  885.600   1832.800
north  pt_in_data[108]   pt_in      Metal2  886.560   1832.800
north  pt_in_data[109]   pt_in      Metal2  887.520   1832.800
north  pt_in_data[110]   pt_in      Metal2  888.480   1832.800
north  pt_in_data[111]   pt_in      Metal2  889.440   1832.800
north  pt_in_data[112]   pt_in      Metal2  890.400   1832.800
north  pt_in_data[113]   pt_in      Metal2  891.360   1832.800
north  pt_in_data[114]   pt_in      Metal2  892.320   1832.800
north  pt_in_data[115]   pt_in      Metal2  893.280   1832.800
north  pt_in_data[116]   pt_in      Metal2  894.240   1832.800
north  pt_in_data[117]   pt_in      Metal2  895.200   1832.800
north  pt_in_data[118]   pt_in      Metal2  896.160   1832.800
north  pt_in_data[119]   pt_in      Metal2  897.120   1832.800
north  pt_in_data[120]   pt_in      Metal2  898.080   1832.800
north  pt_in_data[121]   pt_in      Metal2  899.040   1832.800
north  pt_in_data[122]   pt_in      Metal2  900.000   1832.800
north  pt_in_data[123]   pt_in      Metal2  900.960   1832.800
north  pt_in_data[124]   pt_in      Metal2  901.920   1832.800
north  pt_in_data[125]   pt_in      Metal2  902.880   1832.800
north  pt_in_data[126]   pt_in      Metal2  903.840   1832.800
north  pt_in_data[127]   pt_in      Metal2  904.800   1832.800
north  pt_in_valid       pt_in      Metal2  905.760   1832.800
north  rst_pt_n          clocks     Metal2  906.720   1832.800
north  clk_pt            clocks     Metal2  907.680   1832.800
east   hist_data[0]      hist       Metal3  2566.540  889.140
east   hist_data[1]      hist       Metal3  2566.540  889.980
east   hist_data[2]      hist       Metal3  2566.540  890.820
east   hist_data[3]      hist       Metal3  2566.540  891.660
east   hist_data[4]      hist       Metal3  2566.540  892.500
east   hist_data[5]      hist       Metal3  2566.540  893.340
east   hist_data[6]      hist       Metal3  2566.540  894.180
east   hist_data[7]      hist       Metal3  2566.540  895.020
east   hist_data[8]      hist       Metal3  2566.540  895.860
east   hist_data[9]      hist       Metal3  2566.540  896.700
east   hist_data[10]     hist       Metal3  2566.540  897.540
east   hist_data[11]     hist       Metal3  2566.540  898.380
east   hist_data[12]     hist       Metal3  2566.540  899.220
east   hist_data[13]     hist       Metal3  2566.540  900.060
east   hist_data[14]     hist       Metal3  2566.540  900.900
east   hist_data[15]     hist       Metal3  2566.540  901.740
east   hist_data[16]     hist       Metal3  2566.540  902.580
east   hist_data[17]     hist       Metal3  2566.540  903.420
east   hist_data[18]     hist       Metal3  2566.540  904.260
east   hist_data[19]     hist       Metal3  2566.540  905.100
east   hist_data[20]     hist       Metal3  2566.540  905.940
east   hist_data[21]     hist       Metal3  2566.540  906.780
east   hist_data[22]     hist       Metal3  2566.540  907.620
east   hist_data[23]     hist       Metal3  2566.540  908.460
east   hist_data[24]     hist       Metal3  2566.540  909.300
east   hist_data[25]     hist       Metal3  2566.540  910.140
east   hist_data[26]     hist       Metal3  2566.540  910.980
east   hist_data[27]     hist       Metal3  2566.540  911.820
east   hist_data[28]     hist       Metal3  2566.540  912.660
east   hist_data[29]     hist       Metal3  2566.540  913.500
east   hist_data[30]     hist       Metal3  2566.540  914.340
east   hist_data[31]     hist       Metal3  2566.540  915.180
east   hist_data[32]     hist       Metal3  2566.540  916.020
east   hist_data[33]     hist       Metal3  2566.540  916.860
east   hist_data[34]     hist       Metal3  2566.540  917.700
east   hist_data[35]     hist       Metal3  2566.540  918.540
east   hist_data[36]     hist       Metal3  2566.540  919.380
east   hist_data[37]     hist       Metal3  2566.540  920.220
east   hist_data[38]     hist       Metal3  2566.540  921.060
east   hist_data[39]     hist       Metal3  2566.540  921.900
east   hist_data[40]     hist       Metal3  2566.540  922.740
east   hist_data[41]     hist       Metal3  2566.540  923.580
east   hist_data[42]     hist       Metal3  2566.540  924.420
east   hist_data[43]     hist       Metal3  2566.540  925.260
east   hist_data[44]     hist       Metal3  2566.540  926.100
east   hist_data[45]     hist       Metal3  2566.540  926.940
east   hist_data[46]     hist       Metal3  2566.540  927.780
east   hist_data[47]     hist       Metal3  2566.540  928.620
east   hist_data[48]     hist       Metal3  2566.540  929.460
east   hist_data[49]     hist       Metal3  2566.540  930.300
east   hist_data[50]     hist       Metal3  2566.540  931.140
east   hist_data[51]     hist       Metal3  2566.540  931.980
east   hist_data[52]     hist       Metal3  2566.540  932.820
east   hist_data[53]     hist       Metal3  2566.540  933.660
east   hist_data[54]     hist       Metal3  2566.540  934.500
east   hist_data[55]     hist       Metal3  2566.540  935.340
east   hist_data[56]     hist       Metal3  2566.540  936.180
east   hist_data[57]     hist       Metal3  2566.540  937.020
east   hist_data[58]     hist       Metal3  2566.540  937.860
east   hist_data[59]     hist       Metal3  2566.540  938.700
east   hist_data[60]     hist       Metal3  2566.540  939.540
east   hist_data[61]     hist       Metal3  2566.540  940.380
east   hist_data[62]     hist       Metal3  2566.540  941.220
east   hist_data[63]     hist       Metal3  2566.540  942.060
east   hist_last         hist       Metal3  2566.540  942.900
east   hist_ready        hist       Metal3  2566.540  943.740
east   hist_valid        hist       Metal3  2566.540  944.580
south  pt_out_data[0]    pt_out     Metal2  782.880   0.500
south  pt_out_data[1]    pt_out     Metal2  783.840   0.500
south  pt_out_data[2]    pt_out     Metal2  784.800   0.500
south  pt_out_data[3]    pt_out     Metal2  785.760   0.500
south  pt_out_data[4]    pt_out     Metal2  786.720   0.500
south  pt_out_data[5]    pt_out     Metal2  787.680   0.500
south  pt_out_data[6]    pt_out     Metal2  788.640   0.500
south  pt_out_data[7]    pt_out     Metal2  789.600   0.500
south  pt_out_data[8]    pt_out     Metal2  790.560   0.500
south  pt_out_data[9]    pt_out     Metal2  791.520   0.500
south  pt_out_data[10]   pt_out     Metal2  792.480   0.500
south  pt_out_data[11]   pt_out     Metal2  793.440   0.500
south  pt_out_data[12]   pt_out     Metal2  794.400   0.500
south  pt_out_data[13]   pt_out     Metal2  795.360   0.500
south  pt_out_data[14]   pt_out     Metal2  796.320   0.500
south  pt_out_data[15]   pt_out     Metal2  797.280   0.500
south  pt_out_data[16]   pt_out     Metal2  798.240   0.500
south  pt_out_data[17]   pt_out     Metal2  799.200   0.500
south  pt_out_data[18]   pt_out     Metal2  800.160   0.500
south  pt_out_data[19]   pt_out     Metal2  801.120   0.500
south  pt_out_data[20]   pt_out     Metal2  802.080   0.500
south  pt_out_data[21]   pt_out     Metal2  803.040   0.500
south  pt_out_data[22]   pt_out     Metal2  804.000   0.500
south  pt_out_data[23]   pt_out     Metal2  804.960   0.500
south  pt_out_data[24]   pt_out     Metal2  805.920   0.500
south  pt_out_data[25]   pt_out     Metal2  806.880   0.500
south  pt_out_data[26]   pt_out     Metal2  807.840   0.500
south  pt_out_data[27]   pt_out     Metal2  808.800   0.500
south  pt_out_data[28]   pt_out     Metal2  809.760   0.500
south  pt_out_data[29]   pt_out     Metal2  810.720   0.500
south  pt_out_data[30]   pt_out     Metal2  811.680   0.500
south  pt_out_data[31]   pt_out     Metal2  812.640   0.500
south  pt_out_data[32]   pt_out     Metal2  813.600   0.500
south  pt_out_data[33]   pt_out     Metal2  814.560   0.500
south  pt_out_data[34]   pt_out     Metal2  815.520   0.500
south  pt_out_data[35]   pt_out     Metal2  816.480   0.500
south  pt_out_data[36]   pt_out     Metal2  817.440   0.500
south  pt_out_data[37]   pt_out     Metal2  818.400   0.500
south  pt_out_data[38]   pt_out     Metal2  819.360   0.500
south  pt_out_data[39]   pt_out     Metal2  820.320   0.500
south  pt_out_data[40]   pt_out     Metal2  821.280   0.500
south  pt_out_data[41]   pt_out     Metal2  822.240   0.500
south  pt_out_data[42]   pt_out     Metal2  823.200   0.500
south  pt_out_data[43]   pt_out     Metal2  824.160   0.500
south  pt_out_data[44]   pt_out     Metal2  825.120   0.500
south  pt_out_data[45]   pt_out     Metal2  826.080   0.500
south  pt_out_data[46]   pt_out     Metal2  827.040   0.500
south  pt_out_data[47]   pt_out     Metal2  828.000   0.500
south  pt_out_data[48]   pt_out     Metal2  828.960   0.500
south  pt_out_data[49]   pt_out     Metal2  829.920   0.500
south  pt_out_data[50]   pt_out     Metal2  830.880   0.500
south  pt_out_data[51]   pt_out     Metal2  831.840   0.500
south  pt_out_data[52]   pt_out     Metal2  832.800   0.500
south  pt_out_data[53]   pt_out     Metal2  833.760   0.500
south  pt_out_data[54]   pt_out     Metal2  834.720   0.500
south  pt_out_data[55]   pt_out     Metal2  835.680   0.500
south  pt_out_data[56]   pt_out     Metal2  836.640   0.500
south  pt_out_data[57]   pt_out     Metal2  837.600   0.500
south  pt_out_data[58]   pt_out     Metal2  838.560   0.500
south  pt_out_data[59]   pt_out     Metal2  839.520   0.500
south  pt_out_data[60]   pt_out     Metal2  840.480   0.500
south  pt_out_data[61]   pt_out     Metal2  841.440   0.500
south  pt_out_data[62]   pt_out     Metal2  842.400   0.500
south  pt_out_data[63]   pt_out     Metal2  843.360   0.500
south  pt_out_data[64]   pt_out     Metal2  844.320   0.500
south  pt_out_data[65]   pt_out     Metal2  845.280   0.500
south  pt_out_data[66]   pt_out     Metal2  846.240   0.500
south  pt_out_data[67]   pt_out     Metal2  847.200   0.500
south  pt_out_data[68]   pt_out     Metal2  848.160   0.500
south  pt_out_data[69]   pt_out     Metal2  849.120   0.500
south  pt_out_data[70]   pt_out     Metal2  850.080   0.500
south  pt_out_data[71]   pt_out     Metal2  851.040   0.500
south  pt_out_data[72]   pt_out     Metal2  852.000   0.500
south  pt_out_data[73]   pt_out     Metal2  852.960   0.500
south  pt_out_data[74]   pt_out     Metal2  853.920   0.500
south  pt_out_data[75]   pt_out     Metal2  854.880   0.500
south  pt_out_data[76]   pt_out     Metal2  855.840   0.500
south  pt_out_data[77]   pt_out     Metal2  856.800   0.500
south  pt_out_data[78]   pt_out     Metal2  857.760   0.500
south  pt_out_data[79]   pt_out     Metal2  858.720   0.500
south  pt_out_data[80]   pt_out     Metal2  859.680   0.500
south  pt_out_data[81]   pt_out     Metal2  860.640   0.500
south  pt_out_data[82]   pt_out     Metal2  861.600   0.500
south  pt_out_data[83]   pt_out     Metal2  862.560   0.500
south  pt_out_data[84]   pt_out     Metal2  863.520   0.500
south  pt_out_data[85]   pt_out     Metal2  864.480   0.500
south  pt_out_data[86]   pt_out     Metal2  865.440   0.500
south  pt_out_data[87]   pt_out     Metal2  866.400   0.500
south  pt_out_data[88]   pt_out     Metal2  867.360   0.500
south  pt_out_data[89]   pt_out     Metal2  868.320   0.500
south  pt_out_data[90]   pt_out     Metal2  869.280   0.500
south  pt_out_data[91]   pt_out     Metal2  870.240   0.500
south  pt_out_data[92]   pt_out     Metal2  871.200   0.500
south  pt_out_data[93]   pt_out     Metal2  872.160   0.500
south  pt_out_data[94]   pt_out     Metal2  873.120   0.500
south  pt_out_data[95]   pt_out     Metal2  874.080   0.500
south  pt_out_data[96]   pt_out     Metal2  875.040   0.500
south  pt_out_data[97]   pt_out     Metal2  876.000   0.500
south  pt_out_data[98]   pt_out     Metal2  876.960   0.500
south  pt_out_data[99]   pt_out     Metal2  877.920   0.500
south  pt_out_data[100]  pt_out     Metal2  878.880   0.500
south  pt_out_data[101]  pt_out     Metal2  879.840   0.500
south  pt_out_data[102]  pt_out     Metal2  880.800   0.500
south  pt_out_data[103]  pt_out     Metal2  881.760   0.500
south  pt_out_data[104]  pt_out     Metal2  882.720   0.500
south  pt_out_data[105]  pt_out     Metal2  883.680   0.500
south  pt_out_data[106]  pt_out     Metal2  884.640   0.500
south  pt_out_data[107]  pt_out     Metal2  885.600   0.500
south  pt_out_data[108]  pt_out     Metal2  886.560   0.500
south  pt_out_data[109]  pt_out     Metal2  887.520   0.500
south  pt_out_data[110]  pt_out     Metal2  888.480   0.500
south  pt_out_data[111]  pt_out     Metal2  889.440   0.500
south  pt_out_data[112]  pt_out     Metal2  890.400   0.500
south  pt_out_data[113]  pt_out     Metal2  891.360   0.500
south  pt_out_data[114]  pt_out     Metal2  892.320   0.500
south  pt_out_data[115]  pt_out     Metal2  893.280   0.500
south  pt_out_data[116]  pt_out     Metal2  894.240   0.500
south  pt_out_data[117]  pt_out     Metal2  895.200   0.500
south  pt_out_data[118]  pt_out     Metal2  896.160   0.500
south  pt_out_data[119]  pt_out     Metal2  897.120   0.500
south  pt_out_data[120]  pt_out     Metal2  898.080   0.500
south  pt_out_data[121]  pt_out     Metal2  899.040   0.500
south  pt_out_data[122]  pt_out     Metal2  900.000   0.500
south  pt_out_data[123]  pt_out     Metal2  900.960   0.500
south  pt_out_data[124]  pt_out     Metal2  901.920   0.500
south  pt_out_data[125]  pt_out     Metal2  902.880   0.500
south  pt_out_data[126]  pt_out     Metal2  903.840   0.500
south  pt_out_data[127]  pt_out     Metal2  904.800   0.500
south  pt_out_valid      pt_out     Metal2  905.760   0.500
south  apb_paddr[0]      apb        Metal2  1191.840  0.500
south  apb_paddr[1]      apb        Metal2  1192.800  0.500
south  apb_paddr[2]      apb        Metal2  1193.760  0.500
south  apb_paddr[3]      apb        Metal2  1194.720  0.500
south  apb_paddr[4]      apb        Metal2  1195.680  0.500
south  apb_paddr[5]      apb        Metal2  1196.640  0.500
south  apb_paddr[6]      apb        Metal2  1197.600  0.500
south  apb_paddr[7]      apb        Metal2  1198.560  0.500
south  apb_paddr[8]      apb        Metal2  1199.520  0.500
south  apb_paddr[9]      apb        Metal2  1200.480  0.500
south  apb_paddr[10]     apb        Metal2  1201.440  0.500
south  apb_paddr[11]     apb        Metal2  1202.400  0.500
south  apb_penable       apb        Metal2  1203.360  0.500
south  apb_prdata[0]     apb        Metal2  1204.320  0.500
south  apb_prdata[1]     apb        Metal2  1205.280  0.500
south  apb_prdata[2]     apb        Metal2  1206.240  0.500
south  apb_prdata[3]     apb        Metal2  1207.200  0.500
south  apb_prdata[4]     apb        Metal2  1208.160  0.500
south  apb_prdata[5]     apb        Metal2  1209.120  0.500
south  apb_prdata[6]     apb        Metal2  1210.080  0.500
south  apb_prdata[7]     apb        Metal2  1211.040  0.500
south  apb_prdata[8]     apb        Metal2  1212.000  0.500
south  apb_prdata[9]     apb        Metal2  1212.960  0.500
south  apb_prdata[10]    apb        Metal2  1213.920  0.500
south  apb_prdata[11]    apb        Metal2  1214.880  0.500
south  apb_prdata[12]    apb        Metal2  1215.840  0.500
south  apb_prdata[13]    apb        Metal2  1216.800  0.500
south  apb_prdata[14]    apb        Metal2  1217.760  0.500
south  apb_prdata[15]    apb        Metal2  1218.720  0.500
south  apb_prdata[16]    apb        Metal2  1219.680  0.500
south  apb_prdata[17]    apb        Metal2  1220.640  0.500
south  apb_prdata[18]    apb        Metal2  1221.600  0.500
south  apb_prdata[19]    apb        Metal2  1222.560  0.500
south  apb_prdata[20]    apb        Metal2  1223.520  0.500
south  apb_prdata[21]    apb        Metal2  1224.480  0.500
south  apb_prdata[22]    apb        Metal2  1225.440  0.500
south  apb_prdata[23]    apb        Metal2  1226.400  0.500
south  apb_prdata[24]    apb        Metal2  1227.360  0.500
south  apb_prdata[25]    apb        Metal2  1228.320  0.500
south  apb_prdata[26]    apb        Metal2  1229.280  0.500
south  apb_prdata[27]    apb        Metal2  1230.240  0.500
south  apb_prdata[28]    apb        Metal2  1231.200  0.500
south  apb_prdata[29]    apb        Metal2  1232.160  0.500
south  apb_prdata[30]    apb        Metal2  1233.120  0.500
south  apb_prdata[31]    apb        Metal2  1234.080  0.500
south  apb_pready        apb        Metal2  1235.040  0.500
south  apb_psel          apb        Metal2  1236.000  0.500
south  apb_pslverr       apb        Metal2  1236.960  0.500
south  apb_pwdata[0]     apb        Metal2  1237.920  0.500
south  apb_pwdata[1]     apb        Metal2  1238.880  0.500
south  apb_pwdata[2]     apb        Metal2  1239.840  0.500
south  apb_pwdata[3]     apb        Metal2  1240.800  0.500
south  apb_pwdata[4]     apb        Metal2  1241.760  0.500
south  apb_pwdata[5]     apb        Metal2  1242.720  0.500
south  apb_pwdata[6]     apb        Metal2  1243.680  0.500
south  apb_pwdata[7]     apb        Metal2  1244.640  0.500
south  apb_pwdata[8]     apb        Metal2  1245.600  0.500
south  apb_pwdata[9]     apb        Metal2  1246.560  0.500
south  apb_pwdata[10]    apb        Metal2  1247.520  0.500
south  apb_pwdata[11]    apb        Metal2  1248.480  0.500
south  apb_pwdata[12]    apb        Metal2  1249.440  0.500
south  apb_pwdata[13]    apb        Metal2  1250.400  0.500
south  apb_pwdata[14]    apb        Metal2  1251.360  0.500
south  apb_pwdata[15]    apb        Metal2  1252.320  0.500
south  apb_pwdata[16]    apb        Metal2  1253.280  0.500
south  apb_pwdata[17]    apb        Metal2  1254.240  0.500
south  apb_pwdata[18]    apb        Metal2  1255.200  0.500
south  apb_pwdata[19]    apb        Metal2  1256.160  0.500
south  apb_pwdata[20]    apb        Metal2  1257.120  0.500
south  apb_pwdata[21]    apb        Metal2  1258.080  0.500
south  apb_pwdata[22]    apb        Metal2  1259.040  0.500
south  apb_pwdata[23]    apb        Metal2  1260.000  0.500
south  apb_pwdata[24]    apb        Metal2  1260.960  0.500
south  apb_pwdata[25]    apb        Metal2  1261.920  0.500
south  apb_pwdata[26]    apb        Metal2  1262.880  0.500
south  apb_pwdata[27]    apb        Metal2  1263.840  0.500
south  apb_pwdata[28]    apb        Metal2  1264.800  0.500
south  apb_pwdata[29]    apb        Metal2  1265.760  0.500
south  apb_pwdata[30]    apb        Metal2  1266.720  0.500
south  apb_pwdata[31]    apb        Metal2  1267.680  0.500
south  apb_pwrite        apb        Metal2  1268.640  0.500
south  pclk              clocks     Metal2  1269.600  0.500
south  presetn           clocks     Metal2  1270.560  0.500
south  rst_n             clocks     Metal2  1281.600  0.500
south  clk_sel_lo        clocks     Metal2  1282.560  0.500
south  clk_ts            clocks     Metal2  1283.520  0.500
south  clk_osc           clocks     Metal2  1284.480  0.500
south  scan_clk          scan       Metal2  1285.440  0.500
south  scan_en           scan       Metal2  1296.480  0.500
south  scan_in[0]        scan       Metal2  1297.440  0.500
south  scan_in[1]        scan       Metal2  1298.400  0.500
south  scan_in[2]        scan       Metal2  1299.360  0.500
south  scan_in[3]        scan       Metal2  1300.320  0.500
south  scan_in[4]        scan       Metal2  1301.280  0.500
south  scan_in[5]        scan       Metal2  1302.240  0.500
south  scan_in[6]        scan       Metal2  1303.200  0.500
south  scan_in[7]        scan       Metal2  1304.160  0.500
south  scan_out[0]       scan       Metal2  1305.120  0.500
south  scan_out[1]       scan       Metal2  1306.080  0.500
south  scan_out[2]       scan       Metal2  1307.040  0.500
south  scan_out[3]       scan       Metal2  1308.000  0.500
south  scan_out[4]       scan       Metal2  1308.960  0.500
south  scan_out[5]       scan       Metal2  1309.920  0.500
south  scan_out[6]       scan       Metal2  1310.880  0.500
south  scan_out[7]       scan       Metal2  1311.840  0.500
south  test_mode         scan       Metal2  1312.800  0.500
west   hit2_data[0]      hit2       Metal3  0.500     637.560
west   hit2_data[1]      hit2       Metal3  0.500     638.400
west   hit2_data[2]      hit2       Metal3  0.500     639.240
west   hit2_data[3]      hit2       Metal3  0.500     640.080
west   hit2_data[4]      hit2       Metal3  0.500     640.920
west   hit2_data[5]      hit2       Metal3  0.500     641.760
west   hit2_data[6]      hit2       Metal3  0.500     642.600
west   hit2_data[7]      hit2       Metal3  0.500     643.440
west   hit2_data[8]      hit2       Metal3  0.500     644.280
west   hit2_data[9]      hit2       Metal3  0.500     645.120
west   hit2_data[10]     hit2       Metal3  0.500     645.960
west   hit2_data[11]     hit2       Metal3  0.500     646.800
west   hit2_data[12]     hit2       Metal3  0.500     647.640
west   hit2_data[13]     hit2       Metal3  0.500     648.480
west   hit2_data[14]     hit2       Metal3  0.500     649.320
west   hit2_data[15]     hit2       Metal3  0.500     650.160
west   hit2_data[16]     hit2       Metal3  0.500     651.000
west   hit2_data[17]     hit2       Metal3  0.500     651.840
west   hit2_data[18]     hit2       Metal3  0.500     652.680
west   hit2_data[19]     hit2       Metal3  0.500     653.520
west   hit2_data[20]     hit2       Metal3  0.500     654.360
west   hit2_data[21]     hit2       Metal3  0.500     655.200
west   hit2_data[22]     hit2       Metal3  0.500     656.040
west   hit2_data[23]     hit2       Metal3  0.500     656.880
west   hit2_data[24]     hit2       Metal3  0.500     657.720
west   hit2_data[25]     hit2       Metal3  0.500     658.560
west   hit2_data[26]     hit2       Metal3  0.500     659.400
west   hit2_data[27]     hit2       Metal3  0.500     660.240
west   hit2_data[28]     hit2       Metal3  0.500     661.080
west   hit2_data[29]     hit2       Metal3  0.500     661.920
west   hit2_data[30]     hit2       Metal3  0.500     662.760
west   hit2_data[31]     hit2       Metal3  0.500     663.600
west   hit2_valid        hit2       Metal3  0.500     664.440
west   hit3_data[0]      hit3       Metal3  0.500     665.280
west   hit3_data[1]      hit3       Metal3  0.500     666.120
west   hit3_data[2]      hit3       Metal3  0.500     666.960
west   hit3_data[3]      hit3       Metal3  0.500     667.800
west   hit3_data[4]      hit3       Metal3  0.500     668.640
west   hit3_data[5]      hit3       Metal3  0.500     669.480
west   hit3_data[6]      hit3       Metal3  0.500     670.320
west   hit3_data[7]      hit3       Metal3  0.500     671.160
west   hit3_data[8]      hit3       Metal3  0.500     672.000
west   hit3_data[9]      hit3       Metal3  0.500     672.840
west   hit3_data[10]     hit3       Metal3  0.500     673.680
west   hit3_data[11]     hit3       Metal3  0.500     674.520
west   hit3_data[12]     hit3       Metal3  0.500     675.360
west   hit3_data[13]     hit3       Metal3  0.500     676.200
west   hit3_data[14]     hit3       Metal3  0.500     677.040
west   hit3_data[15]     hit3       Metal3  0.500     677.880
west   hit3_data[16]     hit3       Metal3  0.500     678.720
west   hit3_data[17]     hit3       Metal3  0.500     679.560
west   hit3_data[18]     hit3       Metal3  0.500     680.400
west   hit3_data[19]     hit3       Metal3  0.500     681.240
west   hit3_data[20]     hit3       Metal3  0.500     682.080
west   hit3_data[21]     hit3       Metal3  0.500     682.920
west   hit3_data[22]     hit3       Metal3  0.500     683.760
west   hit3_data[23]     hit3       Metal3  0.500     684.600
west   hit3_data[24]     hit3       Metal3  0.500     685.440
west   hit3_data[25]     hit3       Metal3  0.500     686.280
west   hit3_data[26]     hit3       Metal3  0.500     687.120
west   hit3_data[27]     hit3       Metal3  0.500     687.960
west   hit3_data[28]     hit3       Metal3  0.500     688.800
west   hit3_data[29]     hit3       Metal3  0.500     689.640
west   hit3_data[30]     hit3       Metal3  0.500     690.480
west   hit3_data[31]     hit3       Metal3  0.500     691.320
west   hit3_valid        hit3       Metal3  0.500     692.160
west   hit0_data[0]      hit0       Metal3  0.500     1141.140
west   hit0_data[1]      hit0       Metal3  0.500     1141.980
west   hit0_data[2]      hit0       Metal3  0.500     1142.820
west   hit0_data[3]      hit0       Metal3  0.500     1143.660
west   hit0_data[4]      hit0       Metal3  0.500     1144.500
west   hit0_data[5]      hit0       Metal3  0.500     1145.340
west   hit0_data[6]      hit0       Metal3  0.500     1146.180
west   hit0_data[7]      hit0       Metal3  0.500     1147.020
west   hit0_data[8]      hit0       Metal3  0.500     1147.860
west   hit0_data[9]      hit0       Metal3  0.500     1148.700
west   hit0_data[10]     hit0       Metal3  0.500     1149.540
west   hit0_data[11]     hit0       Metal3  0.500     1150.380
west   hit0_data[12]     hit0       Metal3  0.500     1151.220
west   hit0_data[13]     hit0       Metal3  0.500     1152.060
west   hit0_data[14]     hit0       Metal3  0.500     1152.900
west   hit0_data[15]     hit0       Metal3  0.500     1153.740
west   hit0_data[16]     hit0       Metal3  0.500     1154.580
west   hit0_data[17]     hit0       Metal3  0.500     1155.420
west   hit0_data[18]     hit0       Metal3  0.500     1156.260
west   hit0_data[19]     hit0       Metal3  0.500     1157.100
west   hit0_data[20]     hit0       Metal3  0.500     1157.940
west   hit0_data[21]     hit0       Metal3  0.500     1158.780
west   hit0_data[22]     hit0       Metal3  0.500     1159.620
west   hit0_data[23]     hit0       Metal3  0.500     1160.460
west   hit0_data[24]     hit0       Metal3  0.500     1161.300
west   hit0_data[25]     hit0       Metal3  0.500     1162.140
west   hit0_data[26]     hit0       Metal3  0.500     1162.980
west   hit0_data[27]     hit0       Metal3  0.500     1163.820
west   hit0_data[28]     hit0       Metal3  0.500     1164.660
west   hit0_data[29]     hit0       Metal3  0.500     1165.500
west   hit0_data[30]     hit0       Metal3  0.500     1166.340
west   hit0_data[31]     hit0       Metal3  0.500     1167.180
west   hit0_valid        hit0       Metal3  0.500     1168.020
west   hit1_data[0]      hit1       Metal3  0.500     1168.860
west   hit1_data[1]      hit1       Metal3  0.500     1169.700
west   hit1_data[2]      hit1       Metal3  0.500     1170.540
west   hit1_data[3]      hit1       Metal3  0.500     1171.380
west   hit1_data[4]      hit1       Metal3  0.500     1172.220
west   hit1_data[5]      hit1       Metal3  0.500     1173.060
west   hit1_data[6]      hit1       Metal3  0.500     1173.900
west   hit1_data[7]      hit1       Metal3  0.500     1174.740
west   hit1_data[8]      hit1       Metal3  0.500     1175.580
west   hit1_data[9]      hit1       Metal3  0.500     1176.420
west   hit1_data[10]     hit1       Metal3  0.500     1177.260
west   hit1_data[11]     hit1       Metal3  0.500     1178.100
west   hit1_data[12]     hit1       Metal3  0.500     1178.940
west   hit1_data[13]     hit1       Metal3  0.500     1179.780
west   hit1_data[14]     hit1       Metal3  0.500     1180.620
west   hit1_data[15]     hit1       Metal3  0.500     1181.460
west   hit1_data[16]     hit1       Metal3  0.500     1182.300
west   hit1_data[17]     hit1       Metal3  0.500     1183.140
west   hit1_data[18]     hit1       Metal3  0.500     1183.980
west   hit1_data[19]     hit1       Metal3  0.500     1184.820
west   hit1_data[20]     hit1       Metal3  0.500     1185.660
west   hit1_data[21]     hit1       Metal3  0.500     1186.500
west   hit1_data[22]     hit1       Metal3  0.500     1187.340
west   hit1_data[23]     hit1       Metal3  0.500     1188.180
west   hit1_data[24]     hit1       Metal3  0.500     1189.020
west   hit1_data[25]     hit1       Metal3  0.500     1189.860
west   hit1_data[26]     hit1       Metal3  0.500     1190.700
west   hit1_data[27]     hit1       Metal3  0.500     1191.540
west   hit1_data[28]     hit1       Metal3  0.500     1192.380
west   hit1_data[29]     hit1       Metal3  0.500     1193.220
west   hit1_data[30]     hit1       Metal3  0.500     1194.060
west   hit1_data[31]     hit1       Metal3  0.500     1194.900
west   hit1_valid        hit1       Metal3  0.500     1195.740
=====  ================  =========  ======  ========  ========
