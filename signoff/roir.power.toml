# ----------------------------------------------------------------------------
# roir.power.toml: supply feed points of the drop analysis
# ----------------------------------------------------------------------------
# Written by flow/power_sources.py from the floorplan's DEF: one point at each
# supply pin, at the west and east ends of the met5 straps.

[power]
sources.VDD = [
    ["met5", 1.600, 33.420],
    ["met5", 3245.080, 33.420],
    ["met5", 1.600, 94.580],
    ["met5", 3245.080, 94.580],
    ["met5", 1.600, 155.740],
    ["met5", 3245.080, 155.740],
    ["met5", 1.600, 216.900],
    ["met5", 3245.080, 216.900],
    ["met5", 1.600, 278.050],
    ["met5", 3245.080, 278.050],
    ["met5", 1.600, 339.210],
    ["met5", 3245.080, 339.210],
    ["met5", 1.600, 400.370],
    ["met5", 3245.080, 400.370],
    ["met5", 1.600, 461.530],
    ["met5", 3245.080, 461.530],
    ["met5", 1.600, 522.690],
    ["met5", 3245.080, 522.690],
    ["met5", 1.600, 583.850],
    ["met5", 3245.080, 583.850],
    ["met5", 1.600, 645.010],
    ["met5", 3245.080, 645.010],
    ["met5", 1.600, 706.170],
    ["met5", 3245.080, 706.170],
    ["met5", 1.600, 767.320],
    ["met5", 3245.080, 767.320],
    ["met5", 1.600, 828.480],
    ["met5", 3245.080, 828.480],
    ["met5", 1.600, 889.640],
    ["met5", 3245.080, 889.640],
    ["met5", 1.600, 950.800],
    ["met5", 3245.080, 950.800],
    ["met5", 1.600, 1011.960],
    ["met5", 3245.080, 1011.960],
    ["met5", 1.600, 1060.990],
    ["met5", 3245.080, 1060.990],
    ["met5", 1.600, 1073.120],
    ["met5", 3245.080, 1073.120],
    ["met5", 1.600, 1134.280],
    ["met5", 3245.080, 1134.280],
    ["met5", 1.600, 1195.440],
    ["met5", 3245.080, 1195.440],
    ["met5", 1.600, 1256.600],
    ["met5", 3245.080, 1256.600],
    ["met5", 1.600, 1378.910],
    ["met5", 3245.080, 1378.910],
    ["met5", 1.600, 1440.070],
    ["met5", 3245.080, 1440.070],
    ["met5", 1.600, 1501.230],
    ["met5", 3245.080, 1501.230],
    ["met5", 1.600, 1562.390],
    ["met5", 3245.080, 1562.390],
    ["met5", 1.600, 1623.550],
    ["met5", 3245.080, 1623.550],
    ["met5", 1.600, 1684.710],
    ["met5", 3245.080, 1684.710],
    ["met5", 1.600, 1745.870],
    ["met5", 3245.080, 1745.870],
    ["met5", 1.600, 1807.020],
    ["met5", 3245.080, 1807.020],
    ["met5", 1.600, 1868.180],
    ["met5", 3245.080, 1868.180],
    ["met5", 1.600, 1929.340],
    ["met5", 3245.080, 1929.340],
    ["met5", 1.600, 1993.950],
    ["met5", 3245.080, 1993.950],
]
sources.VSS = [
    ["met5", 1.600, 38.620],
    ["met5", 3245.080, 38.620],
    ["met5", 1.600, 99.780],
    ["met5", 3245.080, 99.780],
    ["met5", 1.600, 160.940],
    ["met5", 3245.080, 160.940],
    ["met5", 1.600, 222.100],
    ["met5", 3245.080, 222.100],
    ["met5", 1.600, 283.250],
    ["met5", 3245.080, 283.250],
    ["met5", 1.600, 344.410],
    ["met5", 3245.080, 344.410],
    ["met5", 1.600, 385.750],
    ["met5", 3245.080, 385.750],
    ["met5", 1.600, 405.570],
    ["met5", 3245.080, 405.570],
    ["met5", 1.600, 466.730],
    ["met5", 3245.080, 466.730],
    ["met5", 1.600, 527.890],
    ["met5", 3245.080, 527.890],
    ["met5", 1.600, 589.050],
    ["met5", 3245.080, 589.050],
    ["met5", 1.600, 650.210],
    ["met5", 3245.080, 650.210],
    ["met5", 1.600, 711.370],
    ["met5", 3245.080, 711.370],
    ["met5", 1.600, 772.520],
    ["met5", 3245.080, 772.520],
    ["met5", 1.600, 833.680],
    ["met5", 3245.080, 833.680],
    ["met5", 1.600, 894.840],
    ["met5", 3245.080, 894.840],
    ["met5", 1.600, 956.000],
    ["met5", 3245.080, 956.000],
    ["met5", 1.600, 1017.160],
    ["met5", 3245.080, 1017.160],
    ["met5", 1.600, 1078.320],
    ["met5", 3245.080, 1078.320],
    ["met5", 1.600, 1139.480],
    ["met5", 3245.080, 1139.480],
    ["met5", 1.600, 1200.640],
    ["met5", 3245.080, 1200.640],
    ["met5", 1.600, 1261.800],
    ["met5", 3245.080, 1261.800],
    ["met5", 1.600, 1318.710],
    ["met5", 3245.080, 1318.710],
    ["met5", 1.600, 1384.110],
    ["met5", 3245.080, 1384.110],
    ["met5", 1.600, 1445.270],
    ["met5", 3245.080, 1445.270],
    ["met5", 1.600, 1506.430],
    ["met5", 3245.080, 1506.430],
    ["met5", 1.600, 1567.590],
    ["met5", 3245.080, 1567.590],
    ["met5", 1.600, 1628.750],
    ["met5", 3245.080, 1628.750],
    ["met5", 1.600, 1689.910],
    ["met5", 3245.080, 1689.910],
    ["met5", 1.600, 1751.070],
    ["met5", 3245.080, 1751.070],
    ["met5", 1.600, 1812.220],
    ["met5", 3245.080, 1812.220],
    ["met5", 1.600, 1873.380],
    ["met5", 3245.080, 1873.380],
    ["met5", 1.600, 1934.540],
    ["met5", 3245.080, 1934.540],
]
