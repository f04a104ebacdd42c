# The 1.6:1 layout's macro view and supply feed points, which both of its grades read.
# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# POWER SOURCES
# Made by scripts/power_sources.py from build/flow/2_floorplan.def. The chip's grid meets the block
# only at the die edge, so each supply is fed at both ends of every met5 strap.
[power]
sources.VDD = [["met5", 10.120, 27.430], ["met5", 2978.040, 27.430], ["met5", 10.120, 55.030], ["met5", 2978.040, 55.030], ["met5", 10.120, 82.630], ["met5", 2978.040, 82.630], ["met5", 10.120, 110.230], ["met5", 2978.040, 110.230], ["met5", 10.120, 137.830], ["met5", 2978.040, 137.830], ["met5", 10.120, 165.430], ["met5", 2978.040, 165.430], ["met5", 10.120, 193.030], ["met5", 2978.040, 193.030], ["met5", 10.120, 220.630], ["met5", 2978.040, 220.630], ["met5", 10.120, 248.230], ["met5", 2978.040, 248.230], ["met5", 10.120, 275.830], ["met5", 2978.040, 275.830], ["met5", 10.120, 303.430], ["met5", 2978.040, 303.430], ["met5", 10.120, 331.030], ["met5", 2978.040, 331.030], ["met5", 10.120, 358.630], ["met5", 2978.040, 358.630], ["met5", 10.120, 386.230], ["met5", 2978.040, 386.230], ["met5", 10.120, 413.830], ["met5", 2978.040, 413.830], ["met5", 10.120, 441.430], ["met5", 2978.040, 441.430], ["met5", 10.120, 469.030], ["met5", 2978.040, 469.030], ["met5", 10.120, 496.630], ["met5", 2978.040, 496.630], ["met5", 10.120, 524.230], ["met5", 2978.040, 524.230], ["met5", 10.120, 551.830], ["met5", 2978.040, 551.830], ["met5", 10.120, 579.430], ["met5", 2978.040, 579.430], ["met5", 10.120, 607.030], ["met5", 2978.040, 607.030], ["met5", 10.120, 634.630], ["met5", 2978.040, 634.630], ["met5", 10.120, 662.230], ["met5", 2978.040, 662.230], ["met5", 10.120, 689.830], ["met5", 2978.040, 689.830], ["met5", 10.120, 717.430], ["met5", 2978.040, 717.430], ["met5", 10.120, 745.030], ["met5", 2978.040, 745.030], ["met5", 10.120, 772.630], ["met5", 2978.040, 772.630], ["met5", 10.120, 800.230], ["met5", 2978.040, 800.230], ["met5", 10.120, 827.830], ["met5", 2978.040, 827.830], ["met5", 10.120, 855.430], ["met5", 2978.040, 855.430], ["met5", 10.120, 883.030], ["met5", 2978.040, 883.030], ["met5", 10.120, 910.630], ["met5", 2978.040, 910.630], ["met5", 10.120, 938.230], ["met5", 2978.040, 938.230], ["met5", 10.120, 965.830], ["met5", 2978.040, 965.830], ["met5", 10.120, 993.430], ["met5", 2978.040, 993.430], ["met5", 10.120, 1021.030], ["met5", 2978.040, 1021.030], ["met5", 10.120, 1048.630], ["met5", 2978.040, 1048.630], ["met5", 10.120, 1076.230], ["met5", 2978.040, 1076.230], ["met5", 10.120, 1103.830], ["met5", 2978.040, 1103.830], ["met5", 10.120, 1131.430], ["met5", 2978.040, 1131.430], ["met5", 10.120, 1159.030], ["met5", 2978.040, 1159.030], ["met5", 10.120, 1186.630], ["met5", 2978.040, 1186.630], ["met5", 10.120, 1214.230], ["met5", 2978.040, 1214.230], ["met5", 10.120, 1241.830], ["met5", 2978.040, 1241.830], ["met5", 10.120, 1269.430], ["met5", 2978.040, 1269.430], ["met5", 10.120, 1297.030], ["met5", 2978.040, 1297.030], ["met5", 10.120, 1324.630], ["met5", 2978.040, 1324.630], ["met5", 10.120, 1352.230], ["met5", 2978.040, 1352.230], ["met5", 10.120, 1379.830], ["met5", 2978.040, 1379.830], ["met5", 10.120, 1407.430], ["met5", 2978.040, 1407.430], ["met5", 10.120, 1435.030], ["met5", 2978.040, 1435.030], ["met5", 10.120, 1462.630], ["met5", 2978.040, 1462.630], ["met5", 10.120, 1490.230], ["met5", 2978.040, 1490.230], ["met5", 10.120, 1517.830], ["met5", 2978.040, 1517.830], ["met5", 10.120, 1545.430], ["met5", 2978.040, 1545.430], ["met5", 10.120, 1573.030], ["met5", 2978.040, 1573.030], ["met5", 10.120, 1600.630], ["met5", 2978.040, 1600.630], ["met5", 10.120, 1628.230], ["met5", 2978.040, 1628.230], ["met5", 10.120, 1655.830], ["met5", 2978.040, 1655.830], ["met5", 10.120, 1683.430], ["met5", 2978.040, 1683.430], ["met5", 10.120, 1711.030], ["met5", 2978.040, 1711.030], ["met5", 10.120, 1738.630], ["met5", 2978.040, 1738.630], ["met5", 10.120, 1766.230], ["met5", 2978.040, 1766.230], ["met5", 10.120, 1793.830], ["met5", 2978.040, 1793.830], ["met5", 10.120, 1821.430], ["met5", 2978.040, 1821.430], ["met5", 10.120, 1849.030], ["met5", 2978.040, 1849.030]]
sources.VSS = [["met5", 10.120, 24.030], ["met5", 2978.040, 24.030], ["met5", 10.120, 51.630], ["met5", 2978.040, 51.630], ["met5", 10.120, 79.230], ["met5", 2978.040, 79.230], ["met5", 10.120, 106.830], ["met5", 2978.040, 106.830], ["met5", 10.120, 134.430], ["met5", 2978.040, 134.430], ["met5", 10.120, 162.030], ["met5", 2978.040, 162.030], ["met5", 10.120, 189.630], ["met5", 2978.040, 189.630], ["met5", 10.120, 217.230], ["met5", 2978.040, 217.230], ["met5", 10.120, 244.830], ["met5", 2978.040, 244.830], ["met5", 10.120, 272.430], ["met5", 2978.040, 272.430], ["met5", 10.120, 300.030], ["met5", 2978.040, 300.030], ["met5", 10.120, 327.630], ["met5", 2978.040, 327.630], ["met5", 10.120, 355.230], ["met5", 2978.040, 355.230], ["met5", 10.120, 382.830], ["met5", 2978.040, 382.830], ["met5", 10.120, 410.430], ["met5", 2978.040, 410.430], ["met5", 10.120, 438.030], ["met5", 2978.040, 438.030], ["met5", 10.120, 465.630], ["met5", 2978.040, 465.630], ["met5", 10.120, 493.230], ["met5", 2978.040, 493.230], ["met5", 10.120, 520.830], ["met5", 2978.040, 520.830], ["met5", 10.120, 548.430], ["met5", 2978.040, 548.430], ["met5", 10.120, 576.030], ["met5", 2978.040, 576.030], ["met5", 10.120, 603.630], ["met5", 2978.040, 603.630], ["met5", 10.120, 631.230], ["met5", 2978.040, 631.230], ["met5", 10.120, 658.830], ["met5", 2978.040, 658.830], ["met5", 10.120, 686.430], ["met5", 2978.040, 686.430], ["met5", 10.120, 714.030], ["met5", 2978.040, 714.030], ["met5", 10.120, 741.630], ["met5", 2978.040, 741.630], ["met5", 10.120, 769.230], ["met5", 2978.040, 769.230], ["met5", 10.120, 796.830], ["met5", 2978.040, 796.830], ["met5", 10.120, 824.430], ["met5", 2978.040, 824.430], ["met5", 10.120, 852.030], ["met5", 2978.040, 852.030], ["met5", 10.120, 879.630], ["met5", 2978.040, 879.630], ["met5", 10.120, 907.230], ["met5", 2978.040, 907.230], ["met5", 10.120, 934.830], ["met5", 2978.040, 934.830], ["met5", 10.120, 962.430], ["met5", 2978.040, 962.430], ["met5", 10.120, 990.030], ["met5", 2978.040, 990.030], ["met5", 10.120, 1017.630], ["met5", 2978.040, 1017.630], ["met5", 10.120, 1045.230], ["met5", 2978.040, 1045.230], ["met5", 10.120, 1072.830], ["met5", 2978.040, 1072.830], ["met5", 10.120, 1100.430], ["met5", 2978.040, 1100.430], ["met5", 10.120, 1128.030], ["met5", 2978.040, 1128.030], ["met5", 10.120, 1155.630], ["met5", 2978.040, 1155.630], ["met5", 10.120, 1183.230], ["met5", 2978.040, 1183.230], ["met5", 10.120, 1210.830], ["met5", 2978.040, 1210.830], ["met5", 10.120, 1238.430], ["met5", 2978.040, 1238.430], ["met5", 10.120, 1266.030], ["met5", 2978.040, 1266.030], ["met5", 10.120, 1293.630], ["met5", 2978.040, 1293.630], ["met5", 10.120, 1321.230], ["met5", 2978.040, 1321.230], ["met5", 10.120, 1348.830], ["met5", 2978.040, 1348.830], ["met5", 10.120, 1376.430], ["met5", 2978.040, 1376.430], ["met5", 10.120, 1404.030], ["met5", 2978.040, 1404.030], ["met5", 10.120, 1431.630], ["met5", 2978.040, 1431.630], ["met5", 10.120, 1459.230], ["met5", 2978.040, 1459.230], ["met5", 10.120, 1486.830], ["met5", 2978.040, 1486.830], ["met5", 10.120, 1514.430], ["met5", 2978.040, 1514.430], ["met5", 10.120, 1542.030], ["met5", 2978.040, 1542.030], ["met5", 10.120, 1569.630], ["met5", 2978.040, 1569.630], ["met5", 10.120, 1597.230], ["met5", 2978.040, 1597.230], ["met5", 10.120, 1624.830], ["met5", 2978.040, 1624.830], ["met5", 10.120, 1652.430], ["met5", 2978.040, 1652.430], ["met5", 10.120, 1680.030], ["met5", 2978.040, 1680.030], ["met5", 10.120, 1707.630], ["met5", 2978.040, 1707.630], ["met5", 10.120, 1735.230], ["met5", 2978.040, 1735.230], ["met5", 10.120, 1762.830], ["met5", 2978.040, 1762.830], ["met5", 10.120, 1790.430], ["met5", 2978.040, 1790.430], ["met5", 10.120, 1818.030], ["met5", 2978.040, 1818.030], ["met5", 10.120, 1845.630], ["met5", 2978.040, 1845.630]]
