# The square layout's macro view and supply feed points.
# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vitebsk_csm_sq/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# POWER SOURCES
# Made by scripts/power_sources.py from build/vitebsk_csm_sq/2_floorplan.def. The chip's grid meets the block
# only at the die edge, so each supply is fed at both ends of every met5 strap.
[power]
sources.VDD = [["met5", 10.120, 41.230], ["met5", 2149.580, 41.230], ["met5", 10.120, 68.830], ["met5", 2149.580, 68.830], ["met5", 10.120, 96.430], ["met5", 2149.580, 96.430], ["met5", 10.120, 124.030], ["met5", 2149.580, 124.030], ["met5", 10.120, 151.630], ["met5", 2149.580, 151.630], ["met5", 10.120, 179.230], ["met5", 2149.580, 179.230], ["met5", 10.120, 206.830], ["met5", 2149.580, 206.830], ["met5", 10.120, 234.430], ["met5", 2149.580, 234.430], ["met5", 10.120, 262.030], ["met5", 2149.580, 262.030], ["met5", 10.120, 289.630], ["met5", 2149.580, 289.630], ["met5", 10.120, 317.230], ["met5", 2149.580, 317.230], ["met5", 10.120, 344.830], ["met5", 2149.580, 344.830], ["met5", 10.120, 372.430], ["met5", 2149.580, 372.430], ["met5", 10.120, 400.030], ["met5", 2149.580, 400.030], ["met5", 10.120, 427.630], ["met5", 2149.580, 427.630], ["met5", 10.120, 455.230], ["met5", 2149.580, 455.230], ["met5", 10.120, 482.830], ["met5", 2149.580, 482.830], ["met5", 10.120, 510.430], ["met5", 2149.580, 510.430], ["met5", 10.120, 538.030], ["met5", 2149.580, 538.030], ["met5", 10.120, 565.630], ["met5", 2149.580, 565.630], ["met5", 10.120, 593.230], ["met5", 2149.580, 593.230], ["met5", 10.120, 620.830], ["met5", 2149.580, 620.830], ["met5", 10.120, 648.430], ["met5", 2149.580, 648.430], ["met5", 10.120, 676.030], ["met5", 2149.580, 676.030], ["met5", 10.120, 703.630], ["met5", 2149.580, 703.630], ["met5", 10.120, 731.230], ["met5", 2149.580, 731.230], ["met5", 10.120, 758.830], ["met5", 2149.580, 758.830], ["met5", 10.120, 786.430], ["met5", 2149.580, 786.430], ["met5", 10.120, 814.030], ["met5", 2149.580, 814.030], ["met5", 10.120, 841.630], ["met5", 2149.580, 841.630], ["met5", 10.120, 869.230], ["met5", 2149.580, 869.230], ["met5", 10.120, 896.830], ["met5", 2149.580, 896.830], ["met5", 10.120, 924.430], ["met5", 2149.580, 924.430], ["met5", 10.120, 952.030], ["met5", 2149.580, 952.030], ["met5", 10.120, 979.630], ["met5", 2149.580, 979.630], ["met5", 10.120, 1007.230], ["met5", 2149.580, 1007.230], ["met5", 10.120, 1034.830], ["met5", 2149.580, 1034.830], ["met5", 10.120, 1062.430], ["met5", 2149.580, 1062.430], ["met5", 10.120, 1090.030], ["met5", 2149.580, 1090.030], ["met5", 10.120, 1117.630], ["met5", 2149.580, 1117.630], ["met5", 10.120, 1145.230], ["met5", 2149.580, 1145.230], ["met5", 10.120, 1172.830], ["met5", 2149.580, 1172.830], ["met5", 10.120, 1200.430], ["met5", 2149.580, 1200.430], ["met5", 10.120, 1228.030], ["met5", 2149.580, 1228.030], ["met5", 10.120, 1255.630], ["met5", 2149.580, 1255.630], ["met5", 10.120, 1283.230], ["met5", 2149.580, 1283.230], ["met5", 10.120, 1310.830], ["met5", 2149.580, 1310.830], ["met5", 10.120, 1338.430], ["met5", 2149.580, 1338.430], ["met5", 10.120, 1366.030], ["met5", 2149.580, 1366.030], ["met5", 10.120, 1393.630], ["met5", 2149.580, 1393.630], ["met5", 10.120, 1421.230], ["met5", 2149.580, 1421.230], ["met5", 10.120, 1448.830], ["met5", 2149.580, 1448.830], ["met5", 10.120, 1476.430], ["met5", 2149.580, 1476.430], ["met5", 10.120, 1504.030], ["met5", 2149.580, 1504.030], ["met5", 10.120, 1531.630], ["met5", 2149.580, 1531.630], ["met5", 10.120, 1559.230], ["met5", 2149.580, 1559.230], ["met5", 10.120, 1586.830], ["met5", 2149.580, 1586.830], ["met5", 10.120, 1614.430], ["met5", 2149.580, 1614.430], ["met5", 10.120, 1642.030], ["met5", 2149.580, 1642.030], ["met5", 10.120, 1669.630], ["met5", 2149.580, 1669.630], ["met5", 10.120, 1697.230], ["met5", 2149.580, 1697.230], ["met5", 10.120, 1724.830], ["met5", 2149.580, 1724.830], ["met5", 10.120, 1752.430], ["met5", 2149.580, 1752.430], ["met5", 10.120, 1780.030], ["met5", 2149.580, 1780.030], ["met5", 10.120, 1807.630], ["met5", 2149.580, 1807.630], ["met5", 10.120, 1835.230], ["met5", 2149.580, 1835.230], ["met5", 10.120, 1862.830], ["met5", 2149.580, 1862.830], ["met5", 10.120, 1890.430], ["met5", 2149.580, 1890.430], ["met5", 10.120, 1918.030], ["met5", 2149.580, 1918.030], ["met5", 10.120, 1945.630], ["met5", 2149.580, 1945.630], ["met5", 10.120, 1973.230], ["met5", 2149.580, 1973.230], ["met5", 10.120, 2000.830], ["met5", 2149.580, 2000.830], ["met5", 10.120, 2028.430], ["met5", 2149.580, 2028.430], ["met5", 10.120, 2056.030], ["met5", 2149.580, 2056.030], ["met5", 10.120, 2083.630], ["met5", 2149.580, 2083.630], ["met5", 10.120, 2111.230], ["met5", 2149.580, 2111.230], ["met5", 10.120, 2138.830], ["met5", 2149.580, 2138.830]]
sources.VSS = [["met5", 10.120, 37.830], ["met5", 2149.580, 37.830], ["met5", 10.120, 65.430], ["met5", 2149.580, 65.430], ["met5", 10.120, 93.030], ["met5", 2149.580, 93.030], ["met5", 10.120, 120.630], ["met5", 2149.580, 120.630], ["met5", 10.120, 148.230], ["met5", 2149.580, 148.230], ["met5", 10.120, 175.830], ["met5", 2149.580, 175.830], ["met5", 10.120, 203.430], ["met5", 2149.580, 203.430], ["met5", 10.120, 231.030], ["met5", 2149.580, 231.030], ["met5", 10.120, 258.630], ["met5", 2149.580, 258.630], ["met5", 10.120, 286.230], ["met5", 2149.580, 286.230], ["met5", 10.120, 313.830], ["met5", 2149.580, 313.830], ["met5", 10.120, 341.430], ["met5", 2149.580, 341.430], ["met5", 10.120, 369.030], ["met5", 2149.580, 369.030], ["met5", 10.120, 396.630], ["met5", 2149.580, 396.630], ["met5", 10.120, 424.230], ["met5", 2149.580, 424.230], ["met5", 10.120, 451.830], ["met5", 2149.580, 451.830], ["met5", 10.120, 479.430], ["met5", 2149.580, 479.430], ["met5", 10.120, 507.030], ["met5", 2149.580, 507.030], ["met5", 10.120, 534.630], ["met5", 2149.580, 534.630], ["met5", 10.120, 562.230], ["met5", 2149.580, 562.230], ["met5", 10.120, 589.830], ["met5", 2149.580, 589.830], ["met5", 10.120, 617.430], ["met5", 2149.580, 617.430], ["met5", 10.120, 645.030], ["met5", 2149.580, 645.030], ["met5", 10.120, 672.630], ["met5", 2149.580, 672.630], ["met5", 10.120, 700.230], ["met5", 2149.580, 700.230], ["met5", 10.120, 727.830], ["met5", 2149.580, 727.830], ["met5", 10.120, 755.430], ["met5", 2149.580, 755.430], ["met5", 10.120, 783.030], ["met5", 2149.580, 783.030], ["met5", 10.120, 810.630], ["met5", 2149.580, 810.630], ["met5", 10.120, 838.230], ["met5", 2149.580, 838.230], ["met5", 10.120, 865.830], ["met5", 2149.580, 865.830], ["met5", 10.120, 893.430], ["met5", 2149.580, 893.430], ["met5", 10.120, 921.030], ["met5", 2149.580, 921.030], ["met5", 10.120, 948.630], ["met5", 2149.580, 948.630], ["met5", 10.120, 976.230], ["met5", 2149.580, 976.230], ["met5", 10.120, 1003.830], ["met5", 2149.580, 1003.830], ["met5", 10.120, 1031.430], ["met5", 2149.580, 1031.430], ["met5", 10.120, 1059.030], ["met5", 2149.580, 1059.030], ["met5", 10.120, 1086.630], ["met5", 2149.580, 1086.630], ["met5", 10.120, 1114.230], ["met5", 2149.580, 1114.230], ["met5", 10.120, 1141.830], ["met5", 2149.580, 1141.830], ["met5", 10.120, 1169.430], ["met5", 2149.580, 1169.430], ["met5", 10.120, 1197.030], ["met5", 2149.580, 1197.030], ["met5", 10.120, 1224.630], ["met5", 2149.580, 1224.630], ["met5", 10.120, 1252.230], ["met5", 2149.580, 1252.230], ["met5", 10.120, 1279.830], ["met5", 2149.580, 1279.830], ["met5", 10.120, 1307.430], ["met5", 2149.580, 1307.430], ["met5", 10.120, 1335.030], ["met5", 2149.580, 1335.030], ["met5", 10.120, 1362.630], ["met5", 2149.580, 1362.630], ["met5", 10.120, 1390.230], ["met5", 2149.580, 1390.230], ["met5", 10.120, 1417.830], ["met5", 2149.580, 1417.830], ["met5", 10.120, 1445.430], ["met5", 2149.580, 1445.430], ["met5", 10.120, 1473.030], ["met5", 2149.580, 1473.030], ["met5", 10.120, 1500.630], ["met5", 2149.580, 1500.630], ["met5", 10.120, 1528.230], ["met5", 2149.580, 1528.230], ["met5", 10.120, 1555.830], ["met5", 2149.580, 1555.830], ["met5", 10.120, 1583.430], ["met5", 2149.580, 1583.430], ["met5", 10.120, 1611.030], ["met5", 2149.580, 1611.030], ["met5", 10.120, 1638.630], ["met5", 2149.580, 1638.630], ["met5", 10.120, 1666.230], ["met5", 2149.580, 1666.230], ["met5", 10.120, 1693.830], ["met5", 2149.580, 1693.830], ["met5", 10.120, 1721.430], ["met5", 2149.580, 1721.430], ["met5", 10.120, 1749.030], ["met5", 2149.580, 1749.030], ["met5", 10.120, 1776.630], ["met5", 2149.580, 1776.630], ["met5", 10.120, 1804.230], ["met5", 2149.580, 1804.230], ["met5", 10.120, 1831.830], ["met5", 2149.580, 1831.830], ["met5", 10.120, 1859.430], ["met5", 2149.580, 1859.430], ["met5", 10.120, 1887.030], ["met5", 2149.580, 1887.030], ["met5", 10.120, 1914.630], ["met5", 2149.580, 1914.630], ["met5", 10.120, 1942.230], ["met5", 2149.580, 1942.230], ["met5", 10.120, 1969.830], ["met5", 2149.580, 1969.830], ["met5", 10.120, 1997.430], ["met5", 2149.580, 1997.430], ["met5", 10.120, 2025.030], ["met5", 2149.580, 2025.030], ["met5", 10.120, 2052.630], ["met5", 2149.580, 2052.630], ["met5", 10.120, 2080.230], ["met5", 2149.580, 2080.230], ["met5", 10.120, 2107.830], ["met5", 2149.580, 2107.830], ["met5", 10.120, 2135.430], ["met5", 2149.580, 2135.430]]
