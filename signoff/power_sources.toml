# Written by scripts/power_sources.py from the final DEF.
[power.sources]
VDD = [["met5", 10.120, 38.080], ["met5", 10.120, 65.280], ["met5", 10.120, 92.480], ["met5", 10.120, 119.680], ["met5", 10.120, 146.880], ["met5", 10.120, 174.080], ["met5", 10.120, 201.280], ["met5", 10.120, 228.480], ["met5", 10.120, 255.680], ["met5", 10.120, 282.880], ["met5", 10.120, 310.080], ["met5", 10.120, 337.280], ["met5", 10.120, 364.480], ["met5", 10.120, 391.680], ["met5", 10.120, 418.880], ["met5", 10.120, 446.080], ["met5", 10.120, 473.280], ["met5", 10.120, 500.480], ["met5", 10.120, 527.680], ["met5", 10.120, 554.880], ["met5", 10.120, 582.080], ["met5", 10.120, 609.280], ["met5", 10.120, 636.480], ["met5", 10.120, 663.680], ["met5", 10.120, 690.880], ["met5", 10.120, 718.080], ["met5", 10.120, 745.280], ["met5", 10.120, 772.480], ["met5", 10.120, 799.680], ["met5", 10.120, 826.880], ["met5", 10.120, 854.080], ["met5", 10.120, 881.280], ["met5", 10.120, 908.480], ["met5", 10.120, 935.680], ["met5", 10.120, 962.880], ["met5", 10.120, 990.080], ["met5", 10.120, 1017.280], ["met5", 10.120, 1044.480], ["met5", 10.120, 1071.680], ["met5", 10.120, 1098.880], ["met5", 10.120, 1126.080], ["met5", 10.120, 1153.280], ["met5", 10.120, 1180.480], ["met5", 10.120, 1207.680], ["met5", 10.120, 1234.880], ["met5", 10.120, 1262.080], ["met5", 10.120, 1289.280], ["met5", 10.120, 1316.480], ["met5", 10.120, 1343.680], ["met5", 10.120, 1370.880], ["met5", 10.120, 1398.080], ["met5", 10.120, 1425.280], ["met5", 10.120, 1452.480], ["met5", 10.120, 1479.680], ["met5", 10.120, 1506.880], ["met5", 10.120, 1534.080], ["met5", 10.120, 1561.280], ["met5", 10.120, 1588.480], ["met5", 10.120, 1615.680], ["met5", 10.120, 1642.880], ["met5", 10.120, 1670.080], ["met5", 10.120, 1697.280], ["met5", 10.120, 1724.480], ["met5", 10.120, 1751.680], ["met5", 10.120, 1778.880], ["met5", 10.120, 1806.080], ["met5", 10.120, 1833.280], ["met5", 10.120, 1860.480], ["met5", 10.120, 1887.680], ["met5", 10.120, 1914.880], ["met5", 10.120, 1942.080], ["met5", 10.120, 1969.280], ["met5", 10.120, 1996.480], ["met5", 10.120, 2023.680], ["met5", 2243.880, 38.080], ["met5", 2243.880, 65.280], ["met5", 2243.880, 92.480], ["met5", 2243.880, 119.680], ["met5", 2243.880, 146.880], ["met5", 2243.880, 174.080], ["met5", 2243.880, 201.280], ["met5", 2243.880, 228.480], ["met5", 2243.880, 255.680], ["met5", 2243.880, 282.880], ["met5", 2243.880, 310.080], ["met5", 2243.880, 337.280], ["met5", 2243.880, 364.480], ["met5", 2243.880, 391.680], ["met5", 2243.880, 418.880], ["met5", 2243.880, 446.080], ["met5", 2243.880, 473.280], ["met5", 2243.880, 500.480], ["met5", 2243.880, 527.680], ["met5", 2243.880, 554.880], ["met5", 2243.880, 582.080], ["met5", 2243.880, 609.280], ["met5", 2243.880, 636.480], ["met5", 2243.880, 663.680], ["met5", 2243.880, 690.880], ["met5", 2243.880, 718.080], ["met5", 2243.880, 745.280], ["met5", 2243.880, 772.480], ["met5", 2243.880, 799.680], ["met5", 2243.880, 826.880], ["met5", 2243.880, 854.080], ["met5", 2243.880, 881.280], ["met5", 2243.880, 908.480], ["met5", 2243.880, 935.680], ["met5", 2243.880, 962.880], ["met5", 2243.880, 990.080], ["met5", 2243.880, 1017.280], ["met5", 2243.880, 1044.480], ["met5", 2243.880, 1071.680], ["met5", 2243.880, 1098.880], ["met5", 2243.880, 1126.080], ["met5", 2243.880, 1153.280], ["met5", 2243.880, 1180.480], ["met5", 2243.880, 1207.680], ["met5", 2243.880, 1234.880], ["met5", 2243.880, 1262.080], ["met5", 2243.880, 1289.280], ["met5", 2243.880, 1316.480], ["met5", 2243.880, 1343.680], ["met5", 2243.880, 1370.880], ["met5", 2243.880, 1398.080], ["met5", 2243.880, 1425.280], ["met5", 2243.880, 1452.480], ["met5", 2243.880, 1479.680], ["met5", 2243.880, 1506.880], ["met5", 2243.880, 1534.080], ["met5", 2243.880, 1561.280], ["met5", 2243.880, 1588.480], ["met5", 2243.880, 1615.680], ["met5", 2243.880, 1642.880], ["met5", 2243.880, 1670.080], ["met5", 2243.880, 1697.280], ["met5", 2243.880, 1724.480], ["met5", 2243.880, 1751.680], ["met5", 2243.880, 1778.880], ["met5", 2243.880, 1806.080], ["met5", 2243.880, 1833.280], ["met5", 2243.880, 1860.480], ["met5", 2243.880, 1887.680], ["met5", 2243.880, 1914.880], ["met5", 2243.880, 1942.080], ["met5", 2243.880, 1969.280], ["met5", 2243.880, 1996.480], ["met5", 2243.880, 2023.680]]
VSS = [["met5", 10.120, 24.480], ["met5", 10.120, 51.680], ["met5", 10.120, 78.880], ["met5", 10.120, 106.080], ["met5", 10.120, 133.280], ["met5", 10.120, 160.480], ["met5", 10.120, 187.680], ["met5", 10.120, 214.880], ["met5", 10.120, 242.080], ["met5", 10.120, 269.280], ["met5", 10.120, 296.480], ["met5", 10.120, 323.680], ["met5", 10.120, 350.880], ["met5", 10.120, 378.080], ["met5", 10.120, 405.280], ["met5", 10.120, 432.480], ["met5", 10.120, 459.680], ["met5", 10.120, 486.880], ["met5", 10.120, 514.080], ["met5", 10.120, 541.280], ["met5", 10.120, 568.480], ["met5", 10.120, 595.680], ["met5", 10.120, 622.880], ["met5", 10.120, 650.080], ["met5", 10.120, 677.280], ["met5", 10.120, 704.480], ["met5", 10.120, 731.680], ["met5", 10.120, 758.880], ["met5", 10.120, 786.080], ["met5", 10.120, 813.280], ["met5", 10.120, 840.480], ["met5", 10.120, 867.680], ["met5", 10.120, 894.880], ["met5", 10.120, 922.080], ["met5", 10.120, 949.280], ["met5", 10.120, 976.480], ["met5", 10.120, 1003.680], ["met5", 10.120, 1030.880], ["met5", 10.120, 1058.080], ["met5", 10.120, 1085.280], ["met5", 10.120, 1112.480], ["met5", 10.120, 1139.680], ["met5", 10.120, 1166.880], ["met5", 10.120, 1194.080], ["met5", 10.120, 1221.280], ["met5", 10.120, 1248.480], ["met5", 10.120, 1275.680], ["met5", 10.120, 1302.880], ["met5", 10.120, 1330.080], ["met5", 10.120, 1357.280], ["met5", 10.120, 1384.480], ["met5", 10.120, 1411.680], ["met5", 10.120, 1438.880], ["met5", 10.120, 1466.080], ["met5", 10.120, 1493.280], ["met5", 10.120, 1520.480], ["met5", 10.120, 1547.680], ["met5", 10.120, 1574.880], ["met5", 10.120, 1602.080], ["met5", 10.120, 1629.280], ["met5", 10.120, 1656.480], ["met5", 10.120, 1683.680], ["met5", 10.120, 1710.880], ["met5", 10.120, 1738.080], ["met5", 10.120, 1765.280], ["met5", 10.120, 1792.480], ["met5", 10.120, 1819.680], ["met5", 10.120, 1846.880], ["met5", 10.120, 1874.080], ["met5", 10.120, 1901.280], ["met5", 10.120, 1928.480], ["met5", 10.120, 1955.680], ["met5", 10.120, 1982.880], ["met5", 10.120, 2010.080], ["met5", 10.120, 2037.280], ["met5", 2243.880, 24.480], ["met5", 2243.880, 51.680], ["met5", 2243.880, 78.880], ["met5", 2243.880, 106.080], ["met5", 2243.880, 133.280], ["met5", 2243.880, 160.480], ["met5", 2243.880, 187.680], ["met5", 2243.880, 214.880], ["met5", 2243.880, 242.080], ["met5", 2243.880, 269.280], ["met5", 2243.880, 296.480], ["met5", 2243.880, 323.680], ["met5", 2243.880, 350.880], ["met5", 2243.880, 378.080], ["met5", 2243.880, 405.280], ["met5", 2243.880, 432.480], ["met5", 2243.880, 459.680], ["met5", 2243.880, 486.880], ["met5", 2243.880, 514.080], ["met5", 2243.880, 541.280], ["met5", 2243.880, 568.480], ["met5", 2243.880, 595.680], ["met5", 2243.880, 622.880], ["met5", 2243.880, 650.080], ["met5", 2243.880, 677.280], ["met5", 2243.880, 704.480], ["met5", 2243.880, 731.680], ["met5", 2243.880, 758.880], ["met5", 2243.880, 786.080], ["met5", 2243.880, 813.280], ["met5", 2243.880, 840.480], ["met5", 2243.880, 867.680], ["met5", 2243.880, 894.880], ["met5", 2243.880, 922.080], ["met5", 2243.880, 949.280], ["met5", 2243.880, 976.480], ["met5", 2243.880, 1003.680], ["met5", 2243.880, 1030.880], ["met5", 2243.880, 1058.080], ["met5", 2243.880, 1085.280], ["met5", 2243.880, 1112.480], ["met5", 2243.880, 1139.680], ["met5", 2243.880, 1166.880], ["met5", 2243.880, 1194.080], ["met5", 2243.880, 1221.280], ["met5", 2243.880, 1248.480], ["met5", 2243.880, 1275.680], ["met5", 2243.880, 1302.880], ["met5", 2243.880, 1330.080], ["met5", 2243.880, 1357.280], ["met5", 2243.880, 1384.480], ["met5", 2243.880, 1411.680], ["met5", 2243.880, 1438.880], ["met5", 2243.880, 1466.080], ["met5", 2243.880, 1493.280], ["met5", 2243.880, 1520.480], ["met5", 2243.880, 1547.680], ["met5", 2243.880, 1574.880], ["met5", 2243.880, 1602.080], ["met5", 2243.880, 1629.280], ["met5", 2243.880, 1656.480], ["met5", 2243.880, 1683.680], ["met5", 2243.880, 1710.880], ["met5", 2243.880, 1738.080], ["met5", 2243.880, 1765.280], ["met5", 2243.880, 1792.480], ["met5", 2243.880, 1819.680], ["met5", 2243.880, 1846.880], ["met5", 2243.880, 1874.080], ["met5", 2243.880, 1901.280], ["met5", 2243.880, 1928.480], ["met5", 2243.880, 1955.680], ["met5", 2243.880, 1982.880], ["met5", 2243.880, 2010.080], ["met5", 2243.880, 2037.280]]
