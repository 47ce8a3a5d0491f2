edge,order,pin,x_um,y_um,layer
north,0,scan_in[0],2173.440,994.900,Metal4
north,1,scan_in[1],2174.880,994.900,Metal4
north,2,scan_in[2],2176.320,994.900,Metal4
north,3,scan_in[3],2177.760,994.900,Metal4
north,4,scan_in[4],2179.200,994.900,Metal4
north,5,scan_in[5],2180.640,994.900,Metal4
north,6,scan_in[6],2182.080,994.900,Metal4
north,7,scan_in[7],2183.520,994.900,Metal4
north,8,scan_clk,2184.960,994.900,Metal4
north,9,scan_en,2186.400,994.900,Metal4
north,10,test_mode,2187.840,994.900,Metal4
north,11,cmd_data[0],2189.280,994.900,Metal4
north,12,cmd_data[1],2190.720,994.900,Metal4
north,13,cmd_data[2],2192.160,994.900,Metal4
north,14,cmd_data[3],2193.600,994.900,Metal4
north,15,cmd_data[4],2195.040,994.900,Metal4
north,16,cmd_data[5],2196.480,994.900,Metal4
north,17,cmd_data[6],2197.920,994.900,Metal4
north,18,cmd_data[7],2199.360,994.900,Metal4
north,19,cmd_data[8],2200.800,994.900,Metal4
north,20,cmd_data[9],2202.240,994.900,Metal4
north,21,cmd_data[10],2203.680,994.900,Metal4
north,22,cmd_data[11],2205.120,994.900,Metal4
north,23,cmd_data[12],2206.560,994.900,Metal4
north,24,cmd_data[13],2208.000,994.900,Metal4
north,25,cmd_data[14],2209.440,994.900,Metal4
north,26,cmd_data[15],2210.880,994.900,Metal4
north,27,cmd_data[16],2212.320,994.900,Metal4
north,28,cmd_data[17],2213.760,994.900,Metal4
north,29,cmd_data[18],2215.200,994.900,Metal4
north,30,cmd_data[19],2216.640,994.900,Metal4
north,31,cmd_data[20],2218.080,994.900,Metal4
north,32,cmd_data[21],2219.520,994.900,Metal4
north,33,cmd_data[22],2220.960,994.900,Metal4
north,34,cmd_data[23],2222.400,994.900,Metal4
north,35,cmd_data[24],2223.840,994.900,Metal4
north,36,cmd_data[25],2225.280,994.900,Metal4
north,37,cmd_data[26],2226.720,994.900,Metal4
north,38,cmd_data[27],2228.160,994.900,Metal4
north,39,cmd_data[28],2229.600,994.900,Metal4
north,40,cmd_data[29],2231.040,994.900,Metal4
north,41,cmd_data[30],2232.480,994.900,Metal4
north,42,cmd_data[31],2233.920,994.900,Metal4
north,43,cmd_valid,2235.360,994.900,Metal4
north,44,cmd_ready,2236.800,994.900,Metal4
north,45,rst_n,2238.240,994.900,Metal4
north,46,core_clk,2239.680,994.900,Metal4
north,47,msg_valid,2241.120,994.900,Metal4
north,48,msg_ready,2242.560,994.900,Metal4
north,49,msg_last,2244.000,994.900,Metal4
north,50,msg_data[0],2245.440,994.900,Metal4
north,51,msg_data[1],2246.880,994.900,Metal4
north,52,msg_data[2],2248.320,994.900,Metal4
north,53,msg_data[3],2249.760,994.900,Metal4
north,54,msg_data[4],2251.200,994.900,Metal4
north,55,msg_data[5],2252.640,994.900,Metal4
north,56,msg_data[6],2254.080,994.900,Metal4
north,57,msg_data[7],2255.520,994.900,Metal4
north,58,msg_data[8],2256.960,994.900,Metal4
north,59,msg_data[9],2258.400,994.900,Metal4
north,60,msg_data[10],2259.840,994.900,Metal4
north,61,msg_data[11],2261.280,994.900,Metal4
north,62,msg_data[12],2262.720,994.900,Metal4
north,63,msg_data[13],2264.160,994.900,Metal4
north,64,msg_data[14],2265.600,994.900,Metal4
north,65,msg_data[15],2267.040,994.900,Metal4
north,66,msg_data[16],2268.480,994.900,Metal4
north,67,msg_data[17],2269.920,994.900,Metal4
north,68,msg_data[18],2271.360,994.900,Metal4
north,69,msg_data[19],2272.800,994.900,Metal4
north,70,msg_data[20],2274.240,994.900,Metal4
north,71,msg_data[21],2275.680,994.900,Metal4
north,72,msg_data[22],2277.120,994.900,Metal4
north,73,msg_data[23],2278.560,994.900,Metal4
north,74,msg_data[24],2280.000,994.900,Metal4
north,75,msg_data[25],2281.440,994.900,Metal4
north,76,msg_data[26],2282.880,994.900,Metal4
north,77,msg_data[27],2284.320,994.900,Metal4
north,78,msg_data[28],2285.760,994.900,Metal4
north,79,msg_data[29],2287.200,994.900,Metal4
north,80,msg_data[30],2288.640,994.900,Metal4
north,81,msg_data[31],2290.080,994.900,Metal4
north,82,msg_data[32],2291.520,994.900,Metal4
north,83,msg_data[33],2292.960,994.900,Metal4
north,84,msg_data[34],2294.400,994.900,Metal4
north,85,msg_data[35],2295.840,994.900,Metal4
north,86,msg_data[36],2297.280,994.900,Metal4
north,87,msg_data[37],2298.720,994.900,Metal4
north,88,msg_data[38],2300.160,994.900,Metal4
north,89,msg_data[39],2301.600,994.900,Metal4
north,90,msg_data[40],2303.040,994.900,Metal4
north,91,msg_data[41],2304.480,994.900,Metal4
north,92,msg_data[42],2305.920,994.900,Metal4
north,93,msg_data[43],2307.360,994.900,Metal4
north,94,msg_data[44],2308.800,994.900,Metal4
north,95,msg_data[45],2310.240,994.900,Metal4
north,96,msg_data[46],2311.680,994.900,Metal4
north,97,msg_data[47],2313.120,994.900,Metal4
north,98,msg_data[48],2314.560,994.900,Metal4
north,99,msg_data[49],2316.000,994.900,Metal4
north,100,msg_data[50],2317.440,994.900,Metal4
north,101,msg_data[51],2318.880,994.900,Metal4
north,102,msg_data[52],2320.320,994.900,Metal4
north,103,msg_data[53],2321.760,994.900,Metal4
north,104,msg_data[54],2323.200,994.900,Metal4
north,105,msg_data[55],2324.640,994.900,Metal4
north,106,msg_data[56],2326.080,994.900,Metal4
north,107,msg_data[57],2327.520,994.900,Metal4
north,108,msg_data[58],2328.960,994.900,Metal4
north,109,msg_data[59],2330.400,994.900,Metal4
north,110,msg_data[60],2331.840,994.900,Metal4
north,111,msg_data[61],2333.280,994.900,Metal4
north,112,msg_data[62],2334.720,994.900,Metal4
north,113,msg_data[63],2336.160,994.900,Metal4
north,114,scan_out[0],2337.600,994.900,Metal4
north,115,scan_out[1],2339.040,994.900,Metal4
north,116,scan_out[2],2340.480,994.900,Metal4
north,117,scan_out[3],2341.920,994.900,Metal4
north,118,scan_out[4],2343.360,994.900,Metal4
north,119,scan_out[5],2344.800,994.900,Metal4
north,120,scan_out[6],2346.240,994.900,Metal4
north,121,scan_out[7],2347.680,994.900,Metal4
south,0,lane0_data[0],552.000,0.500,Metal4
south,1,lane0_data[1],553.440,0.500,Metal4
south,2,lane0_data[2],554.880,0.500,Metal4
south,3,lane0_data[3],556.320,0.500,Metal4
south,4,lane0_data[4],557.760,0.500,Metal4
south,5,rx_clk0,559.200,0.500,Metal4
south,6,lane0_data[5],560.640,0.500,Metal4
south,7,lane0_data[6],562.080,0.500,Metal4
south,8,lane0_data[7],563.520,0.500,Metal4
south,9,lane0_data[8],564.960,0.500,Metal4
south,10,lane0_data[9],566.400,0.500,Metal4
south,11,lane0_rst_n,567.840,0.500,Metal4
south,12,lane1_data[0],1671.840,0.500,Metal4
south,13,lane1_data[1],1673.280,0.500,Metal4
south,14,lane1_data[2],1674.720,0.500,Metal4
south,15,lane1_data[3],1676.160,0.500,Metal4
south,16,lane1_data[4],1677.600,0.500,Metal4
south,17,rx_clk1,1679.040,0.500,Metal4
south,18,lane1_data[5],1680.480,0.500,Metal4
south,19,lane1_data[6],1681.920,0.500,Metal4
south,20,lane1_data[7],1683.360,0.500,Metal4
south,21,lane1_data[8],1684.800,0.500,Metal4
south,22,lane1_data[9],1686.240,0.500,Metal4
south,23,lane1_rst_n,1687.680,0.500,Metal4
south,24,sync_n,2239.680,0.500,Metal4
south,25,lane2_data[0],2791.680,0.500,Metal4
south,26,lane2_data[1],2793.120,0.500,Metal4
south,27,lane2_data[2],2794.560,0.500,Metal4
south,28,lane2_data[3],2796.000,0.500,Metal4
south,29,lane2_data[4],2797.440,0.500,Metal4
south,30,rx_clk2,2798.880,0.500,Metal4
south,31,lane2_data[5],2800.320,0.500,Metal4
south,32,lane2_data[6],2801.760,0.500,Metal4
south,33,lane2_data[7],2803.200,0.500,Metal4
south,34,lane2_data[8],2804.640,0.500,Metal4
south,35,lane2_data[9],2806.080,0.500,Metal4
south,36,lane2_rst_n,2807.520,0.500,Metal4
south,37,lane3_data[0],3911.520,0.500,Metal4
south,38,lane3_data[1],3912.960,0.500,Metal4
south,39,lane3_data[2],3914.400,0.500,Metal4
south,40,lane3_data[3],3915.840,0.500,Metal4
south,41,lane3_data[4],3917.280,0.500,Metal4
south,42,rx_clk3,3918.720,0.500,Metal4
south,43,lane3_data[5],3920.160,0.500,Metal4
south,44,lane3_data[6],3921.600,0.500,Metal4
south,45,lane3_data[7],3923.040,0.500,Metal4
south,46,lane3_data[8],3924.480,0.500,Metal4
south,47,lane3_data[9],3925.920,0.500,Metal4
south,48,lane3_rst_n,3927.360,0.500,Metal4
