# Written by scripts/power_sources.py from the final DEF.
[power.sources]
VDD = [["met5", 10.120, 38.080], ["met5", 10.120, 65.280], ["met5", 10.120, 92.480], ["met5", 10.120, 119.680], ["met5", 10.120, 146.880], ["met5", 10.120, 174.080], ["met5", 10.120, 201.280], ["met5", 10.120, 228.480], ["met5", 10.120, 255.680], ["met5", 10.120, 282.880], ["met5", 10.120, 310.080], ["met5", 10.120, 337.280], ["met5", 10.120, 364.480], ["met5", 10.120, 391.680], ["met5", 10.120, 418.880], ["met5", 10.120, 446.080], ["met5", 10.120, 473.280], ["met5", 10.120, 500.480], ["met5", 10.120, 527.680], ["met5", 10.120, 554.880], ["met5", 10.120, 582.080], ["met5", 10.120, 609.280], ["met5", 10.120, 636.480], ["met5", 10.120, 663.680], ["met5", 10.120, 690.880], ["met5", 10.120, 718.080], ["met5", 10.120, 745.280], ["met5", 10.120, 772.480], ["met5", 10.120, 799.680], ["met5", 10.120, 826.880], ["met5", 10.120, 854.080], ["met5", 10.120, 881.280], ["met5", 10.120, 908.480], ["met5", 10.120, 935.680], ["met5", 10.120, 962.880], ["met5", 10.120, 990.080], ["met5", 10.120, 1017.280], ["met5", 10.120, 1044.480], ["met5", 10.120, 1071.680], ["met5", 10.120, 1098.880], ["met5", 10.120, 1126.080], ["met5", 10.120, 1153.280], ["met5", 10.120, 1180.480], ["met5", 10.120, 1207.680], ["met5", 10.120, 1234.880], ["met5", 10.120, 1262.080], ["met5", 10.120, 1289.280], ["met5", 10.120, 1316.480], ["met5", 10.120, 1343.680], ["met5", 10.120, 1370.880], ["met5", 10.120, 1398.080], ["met5", 10.120, 1425.280], ["met5", 10.120, 1452.480], ["met5", 10.120, 1479.680], ["met5", 10.120, 1506.880], ["met5", 10.120, 1534.080], ["met5", 10.120, 1561.280], ["met5", 10.120, 1588.480], ["met5", 10.120, 1615.680], ["met5", 10.120, 1642.880], ["met5", 10.120, 1670.080], ["met5", 10.120, 1697.280], ["met5", 10.120, 1724.480], ["met5", 10.120, 1751.680], ["met5", 10.120, 1778.880], ["met5", 10.120, 1806.080], ["met5", 10.120, 1833.280], ["met5", 10.120, 1860.480], ["met5", 10.120, 1887.680], ["met5", 10.120, 1914.880], ["met5", 10.120, 1942.080], ["met5", 10.120, 1969.280], ["met5", 10.120, 1996.480], ["met5", 10.120, 2023.680], ["met5", 2245.720, 38.080], ["met5", 2245.720, 65.280], ["met5", 2245.720, 92.480], ["met5", 2245.720, 119.680], ["met5", 2245.720, 146.880], ["met5", 2245.720, 174.080], ["met5", 2245.720, 201.280], ["met5", 2245.720, 228.480], ["met5", 2245.720, 255.680], ["met5", 2245.720, 282.880], ["met5", 2245.720, 310.080], ["met5", 2245.720, 337.280], ["met5", 2245.720, 364.480], ["met5", 2245.720, 391.680], ["met5", 2245.720, 418.880], ["met5", 2245.720, 446.080], ["met5", 2245.720, 473.280], ["met5", 2245.720, 500.480], ["met5", 2245.720, 527.680], ["met5", 2245.720, 554.880], ["met5", 2245.720, 582.080], ["met5", 2245.720, 609.280], ["met5", 2245.720, 636.480], ["met5", 2245.720, 663.680], ["met5", 2245.720, 690.880], ["met5", 2245.720, 718.080], ["met5", 2245.720, 745.280], ["met5", 2245.720, 772.480], ["met5", 2245.720, 799.680], ["met5", 2245.720, 826.880], ["met5", 2245.720, 854.080], ["met5", 2245.720, 881.280], ["met5", 2245.720, 908.480], ["met5", 2245.720, 935.680], ["met5", 2245.720, 962.880], ["met5", 2245.720, 990.080], ["met5", 2245.720, 1017.280], ["met5", 2245.720, 1044.480], ["met5", 2245.720, 1071.680], ["met5", 2245.720, 1098.880], ["met5", 2245.720, 1126.080], ["met5", 2245.720, 1153.280], ["met5", 2245.720, 1180.480], ["met5", 2245.720, 1207.680], ["met5", 2245.720, 1234.880], ["met5", 2245.720, 1262.080], ["met5", 2245.720, 1289.280], ["met5", 2245.720, 1316.480], ["met5", 2245.720, 1343.680], ["met5", 2245.720, 1370.880], ["met5", 2245.720, 1398.080], ["met5", 2245.720, 1425.280], ["met5", 2245.720, 1452.480], ["met5", 2245.720, 1479.680], ["met5", 2245.720, 1506.880], ["met5", 2245.720, 1534.080], ["met5", 2245.720, 1561.280], ["met5", 2245.720, 1588.480], ["met5", 2245.720, 1615.680], ["met5", 2245.720, 1642.880], ["met5", 2245.720, 1670.080], ["met5", 2245.720, 1697.280], ["met5", 2245.720, 1724.480], ["met5", 2245.720, 1751.680], ["met5", 2245.720, 1778.880], ["met5", 2245.720, 1806.080], ["met5", 2245.720, 1833.280], ["met5", 2245.720, 1860.480], ["met5", 2245.720, 1887.680], ["met5", 2245.720, 1914.880], ["met5", 2245.720, 1942.080], ["met5", 2245.720, 1969.280], ["met5", 2245.720, 1996.480], ["met5", 2245.720, 2023.680]]
VSS = [["met5", 10.120, 24.480], ["met5", 10.120, 51.680], ["met5", 10.120, 78.880], ["met5", 10.120, 106.080], ["met5", 10.120, 133.280], ["met5", 10.120, 160.480], ["met5", 10.120, 187.680], ["met5", 10.120, 214.880], ["met5", 10.120, 242.080], ["met5", 10.120, 269.280], ["met5", 10.120, 296.480], ["met5", 10.120, 323.680], ["met5", 10.120, 350.880], ["met5", 10.120, 378.080], ["met5", 10.120, 405.280], ["met5", 10.120, 432.480], ["met5", 10.120, 459.680], ["met5", 10.120, 486.880], ["met5", 10.120, 514.080], ["met5", 10.120, 541.280], ["met5", 10.120, 568.480], ["met5", 10.120, 595.680], ["met5", 10.120, 622.880], ["met5", 10.120, 650.080], ["met5", 10.120, 677.280], ["met5", 10.120, 704.480], ["met5", 10.120, 731.680], ["met5", 10.120, 758.880], ["met5", 10.120, 786.080], ["met5", 10.120, 813.280], ["met5", 10.120, 840.480], ["met5", 10.120, 867.680], ["met5", 10.120, 894.880], ["met5", 10.120, 922.080], ["met5", 10.120, 949.280], ["met5", 10.120, 976.480], ["met5", 10.120, 1003.680], ["met5", 10.120, 1030.880], ["met5", 10.120, 1058.080], ["met5", 10.120, 1085.280], ["met5", 10.120, 1112.480], ["met5", 10.120, 1139.680], ["met5", 10.120, 1166.880], ["met5", 10.120, 1194.080], ["met5", 10.120, 1221.280], ["met5", 10.120, 1248.480], ["met5", 10.120, 1275.680], ["met5", 10.120, 1302.880], ["met5", 10.120, 1330.080], ["met5", 10.120, 1357.280], ["met5", 10.120, 1384.480], ["met5", 10.120, 1411.680], ["met5", 10.120, 1438.880], ["met5", 10.120, 1466.080], ["met5", 10.120, 1493.280], ["met5", 10.120, 1520.480], ["met5", 10.120, 1547.680], ["met5", 10.120, 1574.880], ["met5", 10.120, 1602.080], ["met5", 10.120, 1629.280], ["met5", 10.120, 1656.480], ["met5", 10.120, 1683.680], ["met5", 10.120, 1710.880], ["met5", 10.120, 1738.080], ["met5", 10.120, 1765.280], ["met5", 10.120, 1792.480], ["met5", 10.120, 1819.680], ["met5", 10.120, 1846.880], ["met5", 10.120, 1874.080], ["met5", 10.120, 1901.280], ["met5", 10.120, 1928.480], ["met5", 10.120, 1955.680], ["met5", 10.120, 1982.880], ["met5", 10.120, 2010.080], ["met5", 10.120, 2037.280], ["met5", 2245.720, 24.480], ["met5", 2245.720, 51.680], ["met5", 2245.720, 78.880], ["met5", 2245.720, 106.080], ["met5", 2245.720, 133.280], ["met5", 2245.720, 160.480], ["met5", 2245.720, 187.680], ["met5", 2245.720, 214.880], ["met5", 2245.720, 242.080], ["met5", 2245.720, 269.280], ["met5", 2245.720, 296.480], ["met5", 2245.720, 323.680], ["met5", 2245.720, 350.880], ["met5", 2245.720, 378.080], ["met5", 2245.720, 405.280], ["met5", 2245.720, 432.480], ["met5", 2245.720, 459.680], ["met5", 2245.720, 486.880], ["met5", 2245.720, 514.080], ["met5", 2245.720, 541.280], ["met5", 2245.720, 568.480], ["met5", 2245.720, 595.680], ["met5", 2245.720, 622.880], ["met5", 2245.720, 650.080], ["met5", 2245.720, 677.280], ["met5", 2245.720, 704.480], ["met5", 2245.720, 731.680], ["met5", 2245.720, 758.880], ["met5", 2245.720, 786.080], ["met5", 2245.720, 813.280], ["met5", 2245.720, 840.480], ["met5", 2245.720, 867.680], ["met5", 2245.720, 894.880], ["met5", 2245.720, 922.080], ["met5", 2245.720, 949.280], ["met5", 2245.720, 976.480], ["met5", 2245.720, 1003.680], ["met5", 2245.720, 1030.880], ["met5", 2245.720, 1058.080], ["met5", 2245.720, 1085.280], ["met5", 2245.720, 1112.480], ["met5", 2245.720, 1139.680], ["met5", 2245.720, 1166.880], ["met5", 2245.720, 1194.080], ["met5", 2245.720, 1221.280], ["met5", 2245.720, 1248.480], ["met5", 2245.720, 1275.680], ["met5", 2245.720, 1302.880], ["met5", 2245.720, 1330.080], ["met5", 2245.720, 1357.280], ["met5", 2245.720, 1384.480], ["met5", 2245.720, 1411.680], ["met5", 2245.720, 1438.880], ["met5", 2245.720, 1466.080], ["met5", 2245.720, 1493.280], ["met5", 2245.720, 1520.480], ["met5", 2245.720, 1547.680], ["met5", 2245.720, 1574.880], ["met5", 2245.720, 1602.080], ["met5", 2245.720, 1629.280], ["met5", 2245.720, 1656.480], ["met5", 2245.720, 1683.680], ["met5", 2245.720, 1710.880], ["met5", 2245.720, 1738.080], ["met5", 2245.720, 1765.280], ["met5", 2245.720, 1792.480], ["met5", 2245.720, 1819.680], ["met5", 2245.720, 1846.880], ["met5", 2245.720, 1874.080], ["met5", 2245.720, 1901.280], ["met5", 2245.720, 1928.480], ["met5", 2245.720, 1955.680], ["met5", 2245.720, 1982.880], ["met5", 2245.720, 2010.080], ["met5", 2245.720, 2037.280]]
