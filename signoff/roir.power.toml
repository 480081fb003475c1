# ----------------------------------------------------------------------------
# roir.power.toml: supply feed points of the drop analysis
# ----------------------------------------------------------------------------
# Written by flow/power_sources.py from the floorplan's DEF: one point at each
# supply pin, at the west and east ends of the met5 straps.

[power]
sources.VDD = [
    ["met5", 1.600, 33.460],
    ["met5", 3245.540, 33.460],
    ["met5", 1.600, 94.700],
    ["met5", 3245.540, 94.700],
    ["met5", 1.600, 155.940],
    ["met5", 3245.540, 155.940],
    ["met5", 1.600, 217.180],
    ["met5", 3245.540, 217.180],
    ["met5", 1.600, 278.430],
    ["met5", 3245.540, 278.430],
    ["met5", 1.600, 339.670],
    ["met5", 3245.540, 339.670],
    ["met5", 1.600, 400.910],
    ["met5", 3245.540, 400.910],
    ["met5", 1.600, 462.150],
    ["met5", 3245.540, 462.150],
    ["met5", 1.600, 523.390],
    ["met5", 3245.540, 523.390],
    ["met5", 1.600, 584.630],
    ["met5", 3245.540, 584.630],
    ["met5", 1.600, 645.870],
    ["met5", 3245.540, 645.870],
    ["met5", 1.600, 707.110],
    ["met5", 3245.540, 707.110],
    ["met5", 1.600, 768.360],
    ["met5", 3245.540, 768.360],
    ["met5", 1.600, 829.600],
    ["met5", 3245.540, 829.600],
    ["met5", 1.600, 890.840],
    ["met5", 3245.540, 890.840],
    ["met5", 1.600, 952.080],
    ["met5", 3245.540, 952.080],
    ["met5", 1.600, 1013.320],
    ["met5", 3245.540, 1013.320],
    ["met5", 1.600, 1060.990],
    ["met5", 3245.540, 1060.990],
    ["met5", 1.600, 1074.560],
    ["met5", 3245.540, 1074.560],
    ["met5", 1.600, 1135.800],
    ["met5", 3245.540, 1135.800],
    ["met5", 1.600, 1197.040],
    ["met5", 3245.540, 1197.040],
    ["met5", 1.600, 1258.280],
    ["met5", 3245.540, 1258.280],
    ["met5", 1.600, 1380.770],
    ["met5", 3245.540, 1380.770],
    ["met5", 1.600, 1442.010],
    ["met5", 3245.540, 1442.010],
    ["met5", 1.600, 1503.250],
    ["met5", 3245.540, 1503.250],
    ["met5", 1.600, 1564.490],
    ["met5", 3245.540, 1564.490],
    ["met5", 1.600, 1625.730],
    ["met5", 3245.540, 1625.730],
    ["met5", 1.600, 1686.970],
    ["met5", 3245.540, 1686.970],
    ["met5", 1.600, 1748.210],
    ["met5", 3245.540, 1748.210],
    ["met5", 1.600, 1809.460],
    ["met5", 3245.540, 1809.460],
    ["met5", 1.600, 1870.700],
    ["met5", 3245.540, 1870.700],
    ["met5", 1.600, 1931.940],
    ["met5", 3245.540, 1931.940],
    ["met5", 1.600, 1996.670],
    ["met5", 3245.540, 1996.670],
]
sources.VSS = [
    ["met5", 1.600, 38.660],
    ["met5", 3245.540, 38.660],
    ["met5", 1.600, 99.900],
    ["met5", 3245.540, 99.900],
    ["met5", 1.600, 161.140],
    ["met5", 3245.540, 161.140],
    ["met5", 1.600, 222.380],
    ["met5", 3245.540, 222.380],
    ["met5", 1.600, 283.630],
    ["met5", 3245.540, 283.630],
    ["met5", 1.600, 344.870],
    ["met5", 3245.540, 344.870],
    ["met5", 1.600, 385.750],
    ["met5", 3245.540, 385.750],
    ["met5", 1.600, 406.110],
    ["met5", 3245.540, 406.110],
    ["met5", 1.600, 467.350],
    ["met5", 3245.540, 467.350],
    ["met5", 1.600, 528.590],
    ["met5", 3245.540, 528.590],
    ["met5", 1.600, 589.830],
    ["met5", 3245.540, 589.830],
    ["met5", 1.600, 651.070],
    ["met5", 3245.540, 651.070],
    ["met5", 1.600, 712.310],
    ["met5", 3245.540, 712.310],
    ["met5", 1.600, 773.560],
    ["met5", 3245.540, 773.560],
    ["met5", 1.600, 834.800],
    ["met5", 3245.540, 834.800],
    ["met5", 1.600, 896.040],
    ["met5", 3245.540, 896.040],
    ["met5", 1.600, 957.280],
    ["met5", 3245.540, 957.280],
    ["met5", 1.600, 1018.520],
    ["met5", 3245.540, 1018.520],
    ["met5", 1.600, 1079.760],
    ["met5", 3245.540, 1079.760],
    ["met5", 1.600, 1141.000],
    ["met5", 3245.540, 1141.000],
    ["met5", 1.600, 1202.240],
    ["met5", 3245.540, 1202.240],
    ["met5", 1.600, 1263.480],
    ["met5", 3245.540, 1263.480],
    ["met5", 1.600, 1321.430],
    ["met5", 3245.540, 1321.430],
    ["met5", 1.600, 1385.970],
    ["met5", 3245.540, 1385.970],
    ["met5", 1.600, 1447.210],
    ["met5", 3245.540, 1447.210],
    ["met5", 1.600, 1508.450],
    ["met5", 3245.540, 1508.450],
    ["met5", 1.600, 1569.690],
    ["met5", 3245.540, 1569.690],
    ["met5", 1.600, 1630.930],
    ["met5", 3245.540, 1630.930],
    ["met5", 1.600, 1692.170],
    ["met5", 3245.540, 1692.170],
    ["met5", 1.600, 1753.410],
    ["met5", 3245.540, 1753.410],
    ["met5", 1.600, 1814.660],
    ["met5", 3245.540, 1814.660],
    ["met5", 1.600, 1875.900],
    ["met5", 3245.540, 1875.900],
    ["met5", 1.600, 1937.140],
    ["met5", 3245.540, 1937.140],
]
