VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO brx
  FOREIGN brx 0 0 ;
  CLASS BLOCK ;
  SIZE 4479.36 BY 995.4 ;
  PIN cmd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2189.13 994.4 2189.43 995.4 ;
    END
  END cmd_data[0]
  PIN cmd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2203.53 994.4 2203.83 995.4 ;
    END
  END cmd_data[10]
  PIN cmd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2204.97 994.4 2205.27 995.4 ;
    END
  END cmd_data[11]
  PIN cmd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2206.41 994.4 2206.71 995.4 ;
    END
  END cmd_data[12]
  PIN cmd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2207.85 994.4 2208.15 995.4 ;
    END
  END cmd_data[13]
  PIN cmd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2209.29 994.4 2209.59 995.4 ;
    END
  END cmd_data[14]
  PIN cmd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2210.73 994.4 2211.03 995.4 ;
    END
  END cmd_data[15]
  PIN cmd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2212.17 994.4 2212.47 995.4 ;
    END
  END cmd_data[16]
  PIN cmd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2213.61 994.4 2213.91 995.4 ;
    END
  END cmd_data[17]
  PIN cmd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2215.05 994.4 2215.35 995.4 ;
    END
  END cmd_data[18]
  PIN cmd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2216.49 994.4 2216.79 995.4 ;
    END
  END cmd_data[19]
  PIN cmd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2190.57 994.4 2190.87 995.4 ;
    END
  END cmd_data[1]
  PIN cmd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2217.93 994.4 2218.23 995.4 ;
    END
  END cmd_data[20]
  PIN cmd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2219.37 994.4 2219.67 995.4 ;
    END
  END cmd_data[21]
  PIN cmd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2220.81 994.4 2221.11 995.4 ;
    END
  END cmd_data[22]
  PIN cmd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2222.25 994.4 2222.55 995.4 ;
    END
  END cmd_data[23]
  PIN cmd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2223.69 994.4 2223.99 995.4 ;
    END
  END cmd_data[24]
  PIN cmd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2225.13 994.4 2225.43 995.4 ;
    END
  END cmd_data[25]
  PIN cmd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2226.57 994.4 2226.87 995.4 ;
    END
  END cmd_data[26]
  PIN cmd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2228.01 994.4 2228.31 995.4 ;
    END
  END cmd_data[27]
  PIN cmd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2229.45 994.4 2229.75 995.4 ;
    END
  END cmd_data[28]
  PIN cmd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2230.89 994.4 2231.19 995.4 ;
    END
  END cmd_data[29]
  PIN cmd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2192.01 994.4 2192.31 995.4 ;
    END
  END cmd_data[2]
  PIN cmd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2232.33 994.4 2232.63 995.4 ;
    END
  END cmd_data[30]
  PIN cmd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2233.77 994.4 2234.07 995.4 ;
    END
  END cmd_data[31]
  PIN cmd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2193.45 994.4 2193.75 995.4 ;
    END
  END cmd_data[3]
  PIN cmd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2194.89 994.4 2195.19 995.4 ;
    END
  END cmd_data[4]
  PIN cmd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2196.33 994.4 2196.63 995.4 ;
    END
  END cmd_data[5]
  PIN cmd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2197.77 994.4 2198.07 995.4 ;
    END
  END cmd_data[6]
  PIN cmd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2199.21 994.4 2199.51 995.4 ;
    END
  END cmd_data[7]
  PIN cmd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2200.65 994.4 2200.95 995.4 ;
    END
  END cmd_data[8]
  PIN cmd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2202.09 994.4 2202.39 995.4 ;
    END
  END cmd_data[9]
  PIN cmd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2236.65 994.4 2236.95 995.4 ;
    END
  END cmd_ready
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2235.21 994.4 2235.51 995.4 ;
    END
  END cmd_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2239.53 994.4 2239.83 995.4 ;
    END
  END core_clk
  PIN lane0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  551.85 0 552.15 1 ;
    END
  END lane0_data[0]
  PIN lane0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  553.29 0 553.59 1 ;
    END
  END lane0_data[1]
  PIN lane0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  554.73 0 555.03 1 ;
    END
  END lane0_data[2]
  PIN lane0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  556.17 0 556.47 1 ;
    END
  END lane0_data[3]
  PIN lane0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  557.61 0 557.91 1 ;
    END
  END lane0_data[4]
  PIN lane0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  560.49 0 560.79 1 ;
    END
  END lane0_data[5]
  PIN lane0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  561.93 0 562.23 1 ;
    END
  END lane0_data[6]
  PIN lane0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  563.37 0 563.67 1 ;
    END
  END lane0_data[7]
  PIN lane0_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  564.81 0 565.11 1 ;
    END
  END lane0_data[8]
  PIN lane0_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  566.25 0 566.55 1 ;
    END
  END lane0_data[9]
  PIN lane0_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  567.69 0 567.99 1 ;
    END
  END lane0_rst_n
  PIN lane1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1671.69 0 1671.99 1 ;
    END
  END lane1_data[0]
  PIN lane1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1673.13 0 1673.43 1 ;
    END
  END lane1_data[1]
  PIN lane1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1674.57 0 1674.87 1 ;
    END
  END lane1_data[2]
  PIN lane1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1676.01 0 1676.31 1 ;
    END
  END lane1_data[3]
  PIN lane1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1677.45 0 1677.75 1 ;
    END
  END lane1_data[4]
  PIN lane1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1680.33 0 1680.63 1 ;
    END
  END lane1_data[5]
  PIN lane1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1681.77 0 1682.07 1 ;
    END
  END lane1_data[6]
  PIN lane1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1683.21 0 1683.51 1 ;
    END
  END lane1_data[7]
  PIN lane1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1684.65 0 1684.95 1 ;
    END
  END lane1_data[8]
  PIN lane1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1686.09 0 1686.39 1 ;
    END
  END lane1_data[9]
  PIN lane1_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1687.53 0 1687.83 1 ;
    END
  END lane1_rst_n
  PIN lane2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2791.53 0 2791.83 1 ;
    END
  END lane2_data[0]
  PIN lane2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2792.97 0 2793.27 1 ;
    END
  END lane2_data[1]
  PIN lane2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2794.41 0 2794.71 1 ;
    END
  END lane2_data[2]
  PIN lane2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2795.85 0 2796.15 1 ;
    END
  END lane2_data[3]
  PIN lane2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2797.29 0 2797.59 1 ;
    END
  END lane2_data[4]
  PIN lane2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2800.17 0 2800.47 1 ;
    END
  END lane2_data[5]
  PIN lane2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2801.61 0 2801.91 1 ;
    END
  END lane2_data[6]
  PIN lane2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2803.05 0 2803.35 1 ;
    END
  END lane2_data[7]
  PIN lane2_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2804.49 0 2804.79 1 ;
    END
  END lane2_data[8]
  PIN lane2_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2805.93 0 2806.23 1 ;
    END
  END lane2_data[9]
  PIN lane2_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2807.37 0 2807.67 1 ;
    END
  END lane2_rst_n
  PIN lane3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3911.37 0 3911.67 1 ;
    END
  END lane3_data[0]
  PIN lane3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3912.81 0 3913.11 1 ;
    END
  END lane3_data[1]
  PIN lane3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3914.25 0 3914.55 1 ;
    END
  END lane3_data[2]
  PIN lane3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3915.69 0 3915.99 1 ;
    END
  END lane3_data[3]
  PIN lane3_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3917.13 0 3917.43 1 ;
    END
  END lane3_data[4]
  PIN lane3_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3920.01 0 3920.31 1 ;
    END
  END lane3_data[5]
  PIN lane3_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3921.45 0 3921.75 1 ;
    END
  END lane3_data[6]
  PIN lane3_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3922.89 0 3923.19 1 ;
    END
  END lane3_data[7]
  PIN lane3_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3924.33 0 3924.63 1 ;
    END
  END lane3_data[8]
  PIN lane3_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3925.77 0 3926.07 1 ;
    END
  END lane3_data[9]
  PIN lane3_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3927.21 0 3927.51 1 ;
    END
  END lane3_rst_n
  PIN msg_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2245.29 994.4 2245.59 995.4 ;
    END
  END msg_data[0]
  PIN msg_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2259.69 994.4 2259.99 995.4 ;
    END
  END msg_data[10]
  PIN msg_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2261.13 994.4 2261.43 995.4 ;
    END
  END msg_data[11]
  PIN msg_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2262.57 994.4 2262.87 995.4 ;
    END
  END msg_data[12]
  PIN msg_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2264.01 994.4 2264.31 995.4 ;
    END
  END msg_data[13]
  PIN msg_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2265.45 994.4 2265.75 995.4 ;
    END
  END msg_data[14]
  PIN msg_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2266.89 994.4 2267.19 995.4 ;
    END
  END msg_data[15]
  PIN msg_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2268.33 994.4 2268.63 995.4 ;
    END
  END msg_data[16]
  PIN msg_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2269.77 994.4 2270.07 995.4 ;
    END
  END msg_data[17]
  PIN msg_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2271.21 994.4 2271.51 995.4 ;
    END
  END msg_data[18]
  PIN msg_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2272.65 994.4 2272.95 995.4 ;
    END
  END msg_data[19]
  PIN msg_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2246.73 994.4 2247.03 995.4 ;
    END
  END msg_data[1]
  PIN msg_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2274.09 994.4 2274.39 995.4 ;
    END
  END msg_data[20]
  PIN msg_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2275.53 994.4 2275.83 995.4 ;
    END
  END msg_data[21]
  PIN msg_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2276.97 994.4 2277.27 995.4 ;
    END
  END msg_data[22]
  PIN msg_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2278.41 994.4 2278.71 995.4 ;
    END
  END msg_data[23]
  PIN msg_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2279.85 994.4 2280.15 995.4 ;
    END
  END msg_data[24]
  PIN msg_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2281.29 994.4 2281.59 995.4 ;
    END
  END msg_data[25]
  PIN msg_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2282.73 994.4 2283.03 995.4 ;
    END
  END msg_data[26]
  PIN msg_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2284.17 994.4 2284.47 995.4 ;
    END
  END msg_data[27]
  PIN msg_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2285.61 994.4 2285.91 995.4 ;
    END
  END msg_data[28]
  PIN msg_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2287.05 994.4 2287.35 995.4 ;
    END
  END msg_data[29]
  PIN msg_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2248.17 994.4 2248.47 995.4 ;
    END
  END msg_data[2]
  PIN msg_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2288.49 994.4 2288.79 995.4 ;
    END
  END msg_data[30]
  PIN msg_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2289.93 994.4 2290.23 995.4 ;
    END
  END msg_data[31]
  PIN msg_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2291.37 994.4 2291.67 995.4 ;
    END
  END msg_data[32]
  PIN msg_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2292.81 994.4 2293.11 995.4 ;
    END
  END msg_data[33]
  PIN msg_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2294.25 994.4 2294.55 995.4 ;
    END
  END msg_data[34]
  PIN msg_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2295.69 994.4 2295.99 995.4 ;
    END
  END msg_data[35]
  PIN msg_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2297.13 994.4 2297.43 995.4 ;
    END
  END msg_data[36]
  PIN msg_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2298.57 994.4 2298.87 995.4 ;
    END
  END msg_data[37]
  PIN msg_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2300.01 994.4 2300.31 995.4 ;
    END
  END msg_data[38]
  PIN msg_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2301.45 994.4 2301.75 995.4 ;
    END
  END msg_data[39]
  PIN msg_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2249.61 994.4 2249.91 995.4 ;
    END
  END msg_data[3]
  PIN msg_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2302.89 994.4 2303.19 995.4 ;
    END
  END msg_data[40]
  PIN msg_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2304.33 994.4 2304.63 995.4 ;
    END
  END msg_data[41]
  PIN msg_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2305.77 994.4 2306.07 995.4 ;
    END
  END msg_data[42]
  PIN msg_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2307.21 994.4 2307.51 995.4 ;
    END
  END msg_data[43]
  PIN msg_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2308.65 994.4 2308.95 995.4 ;
    END
  END msg_data[44]
  PIN msg_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2310.09 994.4 2310.39 995.4 ;
    END
  END msg_data[45]
  PIN msg_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2311.53 994.4 2311.83 995.4 ;
    END
  END msg_data[46]
  PIN msg_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2312.97 994.4 2313.27 995.4 ;
    END
  END msg_data[47]
  PIN msg_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2314.41 994.4 2314.71 995.4 ;
    END
  END msg_data[48]
  PIN msg_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2315.85 994.4 2316.15 995.4 ;
    END
  END msg_data[49]
  PIN msg_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2251.05 994.4 2251.35 995.4 ;
    END
  END msg_data[4]
  PIN msg_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2317.29 994.4 2317.59 995.4 ;
    END
  END msg_data[50]
  PIN msg_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2318.73 994.4 2319.03 995.4 ;
    END
  END msg_data[51]
  PIN msg_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2320.17 994.4 2320.47 995.4 ;
    END
  END msg_data[52]
  PIN msg_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2321.61 994.4 2321.91 995.4 ;
    END
  END msg_data[53]
  PIN msg_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2323.05 994.4 2323.35 995.4 ;
    END
  END msg_data[54]
  PIN msg_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2324.49 994.4 2324.79 995.4 ;
    END
  END msg_data[55]
  PIN msg_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2325.93 994.4 2326.23 995.4 ;
    END
  END msg_data[56]
  PIN msg_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2327.37 994.4 2327.67 995.4 ;
    END
  END msg_data[57]
  PIN msg_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2328.81 994.4 2329.11 995.4 ;
    END
  END msg_data[58]
  PIN msg_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2330.25 994.4 2330.55 995.4 ;
    END
  END msg_data[59]
  PIN msg_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2252.49 994.4 2252.79 995.4 ;
    END
  END msg_data[5]
  PIN msg_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2331.69 994.4 2331.99 995.4 ;
    END
  END msg_data[60]
  PIN msg_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2333.13 994.4 2333.43 995.4 ;
    END
  END msg_data[61]
  PIN msg_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2334.57 994.4 2334.87 995.4 ;
    END
  END msg_data[62]
  PIN msg_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2336.01 994.4 2336.31 995.4 ;
    END
  END msg_data[63]
  PIN msg_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2253.93 994.4 2254.23 995.4 ;
    END
  END msg_data[6]
  PIN msg_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2255.37 994.4 2255.67 995.4 ;
    END
  END msg_data[7]
  PIN msg_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2256.81 994.4 2257.11 995.4 ;
    END
  END msg_data[8]
  PIN msg_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2258.25 994.4 2258.55 995.4 ;
    END
  END msg_data[9]
  PIN msg_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2243.85 994.4 2244.15 995.4 ;
    END
  END msg_last
  PIN msg_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2242.41 994.4 2242.71 995.4 ;
    END
  END msg_ready
  PIN msg_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2240.97 994.4 2241.27 995.4 ;
    END
  END msg_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2238.09 994.4 2238.39 995.4 ;
    END
  END rst_n
  PIN rx_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  559.05 0 559.35 1 ;
    END
  END rx_clk0
  PIN rx_clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1678.89 0 1679.19 1 ;
    END
  END rx_clk1
  PIN rx_clk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2798.73 0 2799.03 1 ;
    END
  END rx_clk2
  PIN rx_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3918.57 0 3918.87 1 ;
    END
  END rx_clk3
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2184.81 994.4 2185.11 995.4 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2186.25 994.4 2186.55 995.4 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2173.29 994.4 2173.59 995.4 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2174.73 994.4 2175.03 995.4 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2176.17 994.4 2176.47 995.4 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2177.61 994.4 2177.91 995.4 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2179.05 994.4 2179.35 995.4 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2180.49 994.4 2180.79 995.4 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2181.93 994.4 2182.23 995.4 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2183.37 994.4 2183.67 995.4 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2337.45 994.4 2337.75 995.4 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2338.89 994.4 2339.19 995.4 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2340.33 994.4 2340.63 995.4 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2341.77 994.4 2342.07 995.4 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2343.21 994.4 2343.51 995.4 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2344.65 994.4 2344.95 995.4 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2346.09 994.4 2346.39 995.4 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2347.53 994.4 2347.83 995.4 ;
    END
  END scan_out[7]
  PIN sync_n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2239.53 0 2239.83 1 ;
    END
  END sync_n
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2187.69 994.4 2187.99 995.4 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3068.34 751.59 3072.34 983.02 ;
        RECT  1214.7 854.06 1218.7 983.02 ;
        RECT  4411.78 10.71 4415.78 983.02 ;
        RECT  4336.18 10.71 4340.18 983.02 ;
        RECT  4260.58 10.71 4264.58 983.02 ;
        RECT  4184.98 10.71 4188.98 983.02 ;
        RECT  4109.38 10.71 4113.38 983.02 ;
        RECT  4033.78 10.71 4037.78 983.02 ;
        RECT  3958.18 10.71 3962.18 983.02 ;
        RECT  3882.58 10.71 3886.58 983.02 ;
        RECT  3806.98 10.71 3810.98 983.02 ;
        RECT  3731.38 10.71 3735.38 983.02 ;
        RECT  3655.78 10.71 3659.78 983.02 ;
        RECT  3580.18 10.71 3584.18 983.02 ;
        RECT  3504.58 10.71 3508.58 983.02 ;
        RECT  3428.98 10.71 3432.98 983.02 ;
        RECT  3353.38 10.71 3357.38 983.02 ;
        RECT  3277.78 10.71 3281.78 983.02 ;
        RECT  3202.18 10.71 3206.18 983.02 ;
        RECT  3126.58 10.71 3130.58 983.02 ;
        RECT  3050.98 10.71 3054.98 983.02 ;
        RECT  2975.38 10.71 2979.38 983.02 ;
        RECT  2899.78 10.71 2903.78 983.02 ;
        RECT  2824.18 10.71 2828.18 983.02 ;
        RECT  2748.58 10.71 2752.58 983.02 ;
        RECT  2672.98 10.71 2676.98 983.02 ;
        RECT  2597.38 10.71 2601.38 983.02 ;
        RECT  2521.78 10.71 2525.78 983.02 ;
        RECT  2446.18 10.71 2450.18 983.02 ;
        RECT  2370.58 10.71 2374.58 983.02 ;
        RECT  2294.98 10.71 2298.98 983.02 ;
        RECT  2219.38 10.71 2223.38 983.02 ;
        RECT  2143.78 10.71 2147.78 983.02 ;
        RECT  2068.18 10.71 2072.18 983.02 ;
        RECT  1992.58 10.71 1996.58 983.02 ;
        RECT  1916.98 10.71 1920.98 983.02 ;
        RECT  1841.38 10.71 1845.38 983.02 ;
        RECT  1765.78 10.71 1769.78 983.02 ;
        RECT  1690.18 10.71 1694.18 983.02 ;
        RECT  1614.58 10.71 1618.58 983.02 ;
        RECT  1538.98 10.71 1542.98 983.02 ;
        RECT  1463.38 10.71 1467.38 983.02 ;
        RECT  1387.78 10.71 1391.78 983.02 ;
        RECT  1312.18 10.71 1316.18 983.02 ;
        RECT  1236.58 10.71 1240.58 983.02 ;
        RECT  1160.98 10.71 1164.98 983.02 ;
        RECT  1085.38 10.71 1089.38 983.02 ;
        RECT  1009.78 10.71 1013.78 983.02 ;
        RECT  934.18 10.71 938.18 983.02 ;
        RECT  858.58 10.71 862.58 983.02 ;
        RECT  782.98 10.71 786.98 983.02 ;
        RECT  707.38 10.71 711.38 983.02 ;
        RECT  631.78 10.71 635.78 983.02 ;
        RECT  556.18 10.71 560.18 983.02 ;
        RECT  480.58 10.71 484.58 983.02 ;
        RECT  404.98 10.71 408.98 983.02 ;
        RECT  329.38 10.71 333.38 983.02 ;
        RECT  253.78 10.71 257.78 983.02 ;
        RECT  178.18 10.71 182.18 983.02 ;
        RECT  102.58 10.71 106.58 983.02 ;
        RECT  26.98 10.71 30.98 983.02 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3442.26 127.89 3446.26 333.27 ;
        RECT  3075.18 752 3079.18 983.43 ;
        RECT  2986.26 127.89 2990.26 272.79 ;
        RECT  2245.26 263.97 2249.26 280.35 ;
        RECT  1677.54 785.61 1681.54 983.43 ;
        RECT  2233.86 127.89 2237.86 264.38 ;
        RECT  1221.54 853.65 1225.54 983.43 ;
        RECT  4449.58 11.12 4453.58 983.43 ;
        RECT  4373.98 11.12 4377.98 983.43 ;
        RECT  4298.38 11.12 4302.38 983.43 ;
        RECT  4222.78 11.12 4226.78 983.43 ;
        RECT  4147.18 11.12 4151.18 983.43 ;
        RECT  4071.58 11.12 4075.58 983.43 ;
        RECT  3995.98 11.12 3999.98 983.43 ;
        RECT  3920.38 11.12 3924.38 983.43 ;
        RECT  3844.78 11.12 3848.78 983.43 ;
        RECT  3769.18 11.12 3773.18 983.02 ;
        RECT  3693.58 11.12 3697.58 983.02 ;
        RECT  3617.98 11.12 3621.98 983.02 ;
        RECT  3542.38 11.12 3546.38 983.02 ;
        RECT  3466.78 11.12 3470.78 983.02 ;
        RECT  3391.18 11.12 3395.18 983.02 ;
        RECT  3315.58 11.12 3319.58 983.02 ;
        RECT  3239.98 11.12 3243.98 983.02 ;
        RECT  3164.38 11.12 3168.38 983.02 ;
        RECT  3088.78 11.12 3092.78 983.02 ;
        RECT  3013.18 11.12 3017.18 983.02 ;
        RECT  2937.58 11.12 2941.58 983.02 ;
        RECT  2861.98 11.12 2865.98 983.02 ;
        RECT  2786.38 11.12 2790.38 983.02 ;
        RECT  2710.78 11.12 2714.78 983.02 ;
        RECT  2635.18 11.12 2639.18 983.02 ;
        RECT  2559.58 11.12 2563.58 983.02 ;
        RECT  2483.98 11.12 2487.98 983.02 ;
        RECT  2408.38 11.12 2412.38 983.02 ;
        RECT  2332.78 11.12 2336.78 983.43 ;
        RECT  2257.18 11.12 2261.18 983.43 ;
        RECT  2181.58 11.12 2185.58 983.43 ;
        RECT  2105.98 11.12 2109.98 983.02 ;
        RECT  2030.38 11.12 2034.38 983.02 ;
        RECT  1954.78 11.12 1958.78 983.02 ;
        RECT  1879.18 11.12 1883.18 983.02 ;
        RECT  1803.58 11.12 1807.58 983.02 ;
        RECT  1727.98 11.12 1731.98 983.02 ;
        RECT  1652.38 11.12 1656.38 983.02 ;
        RECT  1576.78 11.12 1580.78 983.02 ;
        RECT  1501.18 11.12 1505.18 983.02 ;
        RECT  1425.58 11.12 1429.58 983.02 ;
        RECT  1349.98 11.12 1353.98 983.02 ;
        RECT  1274.38 11.12 1278.38 983.02 ;
        RECT  1198.78 11.12 1202.78 983.02 ;
        RECT  1123.18 11.12 1127.18 983.02 ;
        RECT  1047.58 11.12 1051.58 983.02 ;
        RECT  971.98 11.12 975.98 983.02 ;
        RECT  896.38 11.12 900.38 983.02 ;
        RECT  820.78 11.12 824.78 983.02 ;
        RECT  745.18 11.12 749.18 983.02 ;
        RECT  669.58 11.12 673.58 983.02 ;
        RECT  593.98 11.12 597.98 983.02 ;
        RECT  518.38 11.12 522.38 983.02 ;
        RECT  442.78 11.12 446.78 983.02 ;
        RECT  367.18 11.12 371.18 983.43 ;
        RECT  291.58 11.12 295.58 983.43 ;
        RECT  215.98 11.12 219.98 983.43 ;
        RECT  140.38 11.12 144.38 983.43 ;
        RECT  64.78 11.12 68.78 983.43 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  10.08 0 4469.28 995.4 ;
    LAYER Metal2 ;
     RECT  10.08 0 4469.28 995.4 ;
    LAYER Metal3 ;
     RECT  10.08 0 4469.28 995.4 ;
    LAYER Metal4 ;
     RECT  10.08 0 4469.28 995.4 ;
    LAYER Metal5 ;
     RECT  10.08 0 4469.28 995.4 ;
    LAYER TopMetal1 ;
     RECT  10.08 0 4469.28 995.4 ;
  END
END brx
END LIBRARY
