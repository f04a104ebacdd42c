# The deep-store layout's macro view and supply feed points.
# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vitebsk_csm_deep/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# POWER SOURCES
# Made by scripts/power_sources.py from build/vitebsk_csm_deep/2_floorplan.def. The chip's grid meets the block
# only at the die edge, so each supply is fed at both ends of every met5 strap.
[power]
sources.VDD = [["met5", 10.120, 28.080], ["met5", 3613.300, 28.080], ["met5", 10.120, 55.680], ["met5", 3613.300, 55.680], ["met5", 10.120, 83.280], ["met5", 3613.300, 83.280], ["met5", 10.120, 110.880], ["met5", 3613.300, 110.880], ["met5", 10.120, 138.480], ["met5", 3613.300, 138.480], ["met5", 10.120, 166.080], ["met5", 3613.300, 166.080], ["met5", 10.120, 193.680], ["met5", 3613.300, 193.680], ["met5", 10.120, 221.280], ["met5", 3613.300, 221.280], ["met5", 10.120, 248.880], ["met5", 3613.300, 248.880], ["met5", 10.120, 276.480], ["met5", 3613.300, 276.480], ["met5", 10.120, 304.080], ["met5", 3613.300, 304.080], ["met5", 10.120, 331.680], ["met5", 3613.300, 331.680], ["met5", 10.120, 359.280], ["met5", 3613.300, 359.280], ["met5", 10.120, 386.880], ["met5", 3613.300, 386.880], ["met5", 10.120, 414.480], ["met5", 3613.300, 414.480], ["met5", 10.120, 442.080], ["met5", 3613.300, 442.080], ["met5", 10.120, 469.680], ["met5", 3613.300, 469.680], ["met5", 10.120, 497.280], ["met5", 3613.300, 497.280], ["met5", 10.120, 524.880], ["met5", 3613.300, 524.880], ["met5", 10.120, 552.480], ["met5", 3613.300, 552.480], ["met5", 10.120, 580.080], ["met5", 3613.300, 580.080], ["met5", 10.120, 607.680], ["met5", 3613.300, 607.680], ["met5", 10.120, 635.280], ["met5", 3613.300, 635.280], ["met5", 10.120, 662.880], ["met5", 3613.300, 662.880], ["met5", 10.120, 690.480], ["met5", 3613.300, 690.480], ["met5", 10.120, 718.080], ["met5", 3613.300, 718.080], ["met5", 10.120, 745.680], ["met5", 3613.300, 745.680], ["met5", 10.120, 773.280], ["met5", 3613.300, 773.280], ["met5", 10.120, 800.880], ["met5", 3613.300, 800.880], ["met5", 10.120, 828.480], ["met5", 3613.300, 828.480], ["met5", 10.120, 856.080], ["met5", 3613.300, 856.080], ["met5", 10.120, 883.680], ["met5", 3613.300, 883.680], ["met5", 10.120, 911.280], ["met5", 3613.300, 911.280], ["met5", 10.120, 938.880], ["met5", 3613.300, 938.880], ["met5", 10.120, 966.480], ["met5", 3613.300, 966.480], ["met5", 10.120, 994.080], ["met5", 3613.300, 994.080], ["met5", 10.120, 1021.680], ["met5", 3613.300, 1021.680], ["met5", 10.120, 1049.280], ["met5", 3613.300, 1049.280], ["met5", 10.120, 1076.880], ["met5", 3613.300, 1076.880], ["met5", 10.120, 1104.480], ["met5", 3613.300, 1104.480], ["met5", 10.120, 1132.080], ["met5", 3613.300, 1132.080], ["met5", 10.120, 1159.680], ["met5", 3613.300, 1159.680], ["met5", 10.120, 1187.280], ["met5", 3613.300, 1187.280], ["met5", 10.120, 1214.880], ["met5", 3613.300, 1214.880], ["met5", 10.120, 1242.480], ["met5", 3613.300, 1242.480], ["met5", 10.120, 1270.080], ["met5", 3613.300, 1270.080], ["met5", 10.120, 1297.680], ["met5", 3613.300, 1297.680], ["met5", 10.120, 1325.280], ["met5", 3613.300, 1325.280], ["met5", 10.120, 1352.880], ["met5", 3613.300, 1352.880], ["met5", 10.120, 1380.480], ["met5", 3613.300, 1380.480], ["met5", 10.120, 1408.080], ["met5", 3613.300, 1408.080], ["met5", 10.120, 1435.680], ["met5", 3613.300, 1435.680], ["met5", 10.120, 1463.280], ["met5", 3613.300, 1463.280], ["met5", 10.120, 1490.880], ["met5", 3613.300, 1490.880], ["met5", 10.120, 1518.480], ["met5", 3613.300, 1518.480], ["met5", 10.120, 1546.080], ["met5", 3613.300, 1546.080], ["met5", 10.120, 1573.680], ["met5", 3613.300, 1573.680], ["met5", 10.120, 1601.280], ["met5", 3613.300, 1601.280], ["met5", 10.120, 1628.880], ["met5", 3613.300, 1628.880], ["met5", 10.120, 1656.480], ["met5", 3613.300, 1656.480], ["met5", 10.120, 1684.080], ["met5", 3613.300, 1684.080], ["met5", 10.120, 1711.680], ["met5", 3613.300, 1711.680], ["met5", 10.120, 1739.280], ["met5", 3613.300, 1739.280], ["met5", 10.120, 1766.880], ["met5", 3613.300, 1766.880], ["met5", 10.120, 1794.480], ["met5", 3613.300, 1794.480], ["met5", 10.120, 1822.080], ["met5", 3613.300, 1822.080], ["met5", 10.120, 1849.680], ["met5", 3613.300, 1849.680], ["met5", 10.120, 1877.280], ["met5", 3613.300, 1877.280], ["met5", 10.120, 1904.880], ["met5", 3613.300, 1904.880], ["met5", 10.120, 1932.480], ["met5", 3613.300, 1932.480], ["met5", 10.120, 1960.080], ["met5", 3613.300, 1960.080], ["met5", 10.120, 1987.680], ["met5", 3613.300, 1987.680], ["met5", 10.120, 2015.280], ["met5", 3613.300, 2015.280], ["met5", 10.120, 2042.880], ["met5", 3613.300, 2042.880], ["met5", 10.120, 2070.480], ["met5", 3613.300, 2070.480], ["met5", 10.120, 2098.080], ["met5", 3613.300, 2098.080], ["met5", 10.120, 2125.680], ["met5", 3613.300, 2125.680], ["met5", 10.120, 2153.280], ["met5", 3613.300, 2153.280], ["met5", 10.120, 2180.880], ["met5", 3613.300, 2180.880], ["met5", 10.120, 2208.480], ["met5", 3613.300, 2208.480], ["met5", 10.120, 2236.080], ["met5", 3613.300, 2236.080]]
sources.VSS = [["met5", 10.120, 24.680], ["met5", 3613.300, 24.680], ["met5", 10.120, 52.280], ["met5", 3613.300, 52.280], ["met5", 10.120, 79.880], ["met5", 3613.300, 79.880], ["met5", 10.120, 107.480], ["met5", 3613.300, 107.480], ["met5", 10.120, 135.080], ["met5", 3613.300, 135.080], ["met5", 10.120, 162.680], ["met5", 3613.300, 162.680], ["met5", 10.120, 190.280], ["met5", 3613.300, 190.280], ["met5", 10.120, 217.880], ["met5", 3613.300, 217.880], ["met5", 10.120, 245.480], ["met5", 3613.300, 245.480], ["met5", 10.120, 273.080], ["met5", 3613.300, 273.080], ["met5", 10.120, 300.680], ["met5", 3613.300, 300.680], ["met5", 10.120, 328.280], ["met5", 3613.300, 328.280], ["met5", 10.120, 355.880], ["met5", 3613.300, 355.880], ["met5", 10.120, 383.480], ["met5", 3613.300, 383.480], ["met5", 10.120, 411.080], ["met5", 3613.300, 411.080], ["met5", 10.120, 438.680], ["met5", 3613.300, 438.680], ["met5", 10.120, 466.280], ["met5", 3613.300, 466.280], ["met5", 10.120, 493.880], ["met5", 3613.300, 493.880], ["met5", 10.120, 521.480], ["met5", 3613.300, 521.480], ["met5", 10.120, 549.080], ["met5", 3613.300, 549.080], ["met5", 10.120, 576.680], ["met5", 3613.300, 576.680], ["met5", 10.120, 604.280], ["met5", 3613.300, 604.280], ["met5", 10.120, 631.880], ["met5", 3613.300, 631.880], ["met5", 10.120, 659.480], ["met5", 3613.300, 659.480], ["met5", 10.120, 687.080], ["met5", 3613.300, 687.080], ["met5", 10.120, 714.680], ["met5", 3613.300, 714.680], ["met5", 10.120, 742.280], ["met5", 3613.300, 742.280], ["met5", 10.120, 769.880], ["met5", 3613.300, 769.880], ["met5", 10.120, 797.480], ["met5", 3613.300, 797.480], ["met5", 10.120, 825.080], ["met5", 3613.300, 825.080], ["met5", 10.120, 852.680], ["met5", 3613.300, 852.680], ["met5", 10.120, 880.280], ["met5", 3613.300, 880.280], ["met5", 10.120, 907.880], ["met5", 3613.300, 907.880], ["met5", 10.120, 935.480], ["met5", 3613.300, 935.480], ["met5", 10.120, 963.080], ["met5", 3613.300, 963.080], ["met5", 10.120, 990.680], ["met5", 3613.300, 990.680], ["met5", 10.120, 1018.280], ["met5", 3613.300, 1018.280], ["met5", 10.120, 1045.880], ["met5", 3613.300, 1045.880], ["met5", 10.120, 1073.480], ["met5", 3613.300, 1073.480], ["met5", 10.120, 1101.080], ["met5", 3613.300, 1101.080], ["met5", 10.120, 1128.680], ["met5", 3613.300, 1128.680], ["met5", 10.120, 1156.280], ["met5", 3613.300, 1156.280], ["met5", 10.120, 1183.880], ["met5", 3613.300, 1183.880], ["met5", 10.120, 1211.480], ["met5", 3613.300, 1211.480], ["met5", 10.120, 1239.080], ["met5", 3613.300, 1239.080], ["met5", 10.120, 1266.680], ["met5", 3613.300, 1266.680], ["met5", 10.120, 1294.280], ["met5", 3613.300, 1294.280], ["met5", 10.120, 1321.880], ["met5", 3613.300, 1321.880], ["met5", 10.120, 1349.480], ["met5", 3613.300, 1349.480], ["met5", 10.120, 1377.080], ["met5", 3613.300, 1377.080], ["met5", 10.120, 1404.680], ["met5", 3613.300, 1404.680], ["met5", 10.120, 1432.280], ["met5", 3613.300, 1432.280], ["met5", 10.120, 1459.880], ["met5", 3613.300, 1459.880], ["met5", 10.120, 1487.480], ["met5", 3613.300, 1487.480], ["met5", 10.120, 1515.080], ["met5", 3613.300, 1515.080], ["met5", 10.120, 1542.680], ["met5", 3613.300, 1542.680], ["met5", 10.120, 1570.280], ["met5", 3613.300, 1570.280], ["met5", 10.120, 1597.880], ["met5", 3613.300, 1597.880], ["met5", 10.120, 1625.480], ["met5", 3613.300, 1625.480], ["met5", 10.120, 1653.080], ["met5", 3613.300, 1653.080], ["met5", 10.120, 1680.680], ["met5", 3613.300, 1680.680], ["met5", 10.120, 1708.280], ["met5", 3613.300, 1708.280], ["met5", 10.120, 1735.880], ["met5", 3613.300, 1735.880], ["met5", 10.120, 1763.480], ["met5", 3613.300, 1763.480], ["met5", 10.120, 1791.080], ["met5", 3613.300, 1791.080], ["met5", 10.120, 1818.680], ["met5", 3613.300, 1818.680], ["met5", 10.120, 1846.280], ["met5", 3613.300, 1846.280], ["met5", 10.120, 1873.880], ["met5", 3613.300, 1873.880], ["met5", 10.120, 1901.480], ["met5", 3613.300, 1901.480], ["met5", 10.120, 1929.080], ["met5", 3613.300, 1929.080], ["met5", 10.120, 1956.680], ["met5", 3613.300, 1956.680], ["met5", 10.120, 1984.280], ["met5", 3613.300, 1984.280], ["met5", 10.120, 2011.880], ["met5", 3613.300, 2011.880], ["met5", 10.120, 2039.480], ["met5", 3613.300, 2039.480], ["met5", 10.120, 2067.080], ["met5", 3613.300, 2067.080], ["met5", 10.120, 2094.680], ["met5", 3613.300, 2094.680], ["met5", 10.120, 2122.280], ["met5", 3613.300, 2122.280], ["met5", 10.120, 2149.880], ["met5", 3613.300, 2149.880], ["met5", 10.120, 2177.480], ["met5", 3613.300, 2177.480], ["met5", 10.120, 2205.080], ["met5", 3613.300, 2205.080], ["met5", 10.120, 2232.680], ["met5", 3613.300, 2232.680], ["met5", 10.120, 2260.280], ["met5", 3613.300, 2260.280]]
