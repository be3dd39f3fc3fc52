# Bump feed points of the supply mesh
# Written by flow/ir.tcl from the placed grid (make power-sources).

[power]
sources.VDD = [
    ["M9", 18.080, 24.800],
    ["M9", 12.080, 24.800],
    ["M9", 6.080, 24.800],
    ["M9", 18.080, 74.800],
    ["M9", 12.080, 74.800],
    ["M9", 6.080, 74.800],
    ["M9", 18.080, 121.450],
    ["M9", 12.080, 121.450],
    ["M9", 6.080, 121.450],
    ["M9", 42.080, 49.800],
    ["M9", 36.080, 49.800],
    ["M9", 30.290, 49.800],
    ["M9", 42.080, 99.800],
    ["M9", 36.080, 99.800],
    ["M9", 30.290, 99.800],
    ["M9", 66.080, 24.800],
    ["M9", 60.080, 24.800],
    ["M9", 54.790, 24.800],
    ["M9", 66.080, 74.800],
    ["M9", 60.080, 74.800],
    ["M9", 54.790, 74.800],
    ["M9", 66.080, 121.450],
    ["M9", 60.080, 121.450],
    ["M9", 54.790, 121.450],
    ["M9", 95.290, 49.800],
    ["M9", 90.080, 49.800],
    ["M9", 84.080, 49.800],
    ["M9", 95.290, 99.800],
    ["M9", 90.080, 99.800],
    ["M9", 84.080, 99.800],
    ["M9", 119.790, 24.800],
    ["M9", 114.080, 24.800],
    ["M9", 108.080, 24.800],
    ["M9", 119.790, 74.800],
    ["M9", 114.080, 74.800],
    ["M9", 108.080, 74.800],
    ["M9", 119.790, 121.450],
    ["M9", 114.080, 121.450],
    ["M9", 108.080, 121.450],
    ["M9", 144.080, 49.800],
    ["M9", 138.080, 49.800],
    ["M9", 132.080, 49.800],
    ["M9", 144.080, 99.800],
    ["M9", 138.080, 99.800],
    ["M9", 132.080, 99.800],
    ["M9", 168.080, 24.800],
    ["M9", 162.080, 24.800],
    ["M9", 156.080, 24.800],
    ["M9", 168.080, 74.800],
    ["M9", 162.080, 74.800],
    ["M9", 156.080, 74.800],
    ["M9", 168.080, 121.450],
    ["M9", 162.080, 121.450],
    ["M9", 156.080, 121.450],
    ["M9", 192.080, 49.800],
    ["M9", 186.080, 49.800],
    ["M9", 180.290, 49.800],
    ["M9", 192.080, 99.800],
    ["M9", 186.080, 99.800],
    ["M9", 180.290, 99.800],
    ["M9", 216.080, 24.800],
    ["M9", 210.080, 24.800],
    ["M9", 204.790, 24.800],
    ["M9", 216.080, 74.800],
    ["M9", 210.080, 74.800],
    ["M9", 204.790, 74.800],
    ["M9", 216.080, 121.450],
    ["M9", 210.080, 121.450],
    ["M9", 204.790, 121.450],
    ["M9", 245.290, 49.800],
    ["M9", 240.080, 49.800],
    ["M9", 234.080, 49.800],
    ["M9", 245.290, 99.800],
    ["M9", 240.080, 99.800],
    ["M9", 234.080, 99.800],
]
sources.VSS = [
    ["M9", 20.290, 49.800],
    ["M9", 15.080, 49.800],
    ["M9", 9.080, 49.800],
    ["M9", 20.290, 99.800],
    ["M9", 15.080, 99.800],
    ["M9", 9.080, 99.800],
    ["M9", 44.790, 24.800],
    ["M9", 39.080, 24.800],
    ["M9", 33.080, 24.800],
    ["M9", 44.790, 74.800],
    ["M9", 39.080, 74.800],
    ["M9", 33.080, 74.800],
    ["M9", 44.790, 121.450],
    ["M9", 39.080, 121.450],
    ["M9", 33.080, 121.450],
    ["M9", 69.080, 49.800],
    ["M9", 63.080, 49.800],
    ["M9", 57.080, 49.800],
    ["M9", 69.080, 99.800],
    ["M9", 63.080, 99.800],
    ["M9", 57.080, 99.800],
    ["M9", 93.080, 24.800],
    ["M9", 87.080, 24.800],
    ["M9", 81.080, 24.800],
    ["M9", 93.080, 74.800],
    ["M9", 87.080, 74.800],
    ["M9", 81.080, 74.800],
    ["M9", 93.080, 121.450],
    ["M9", 87.080, 121.450],
    ["M9", 81.080, 121.450],
    ["M9", 117.080, 49.800],
    ["M9", 111.080, 49.800],
    ["M9", 105.290, 49.800],
    ["M9", 117.080, 99.800],
    ["M9", 111.080, 99.800],
    ["M9", 105.290, 99.800],
    ["M9", 141.080, 24.800],
    ["M9", 135.080, 24.800],
    ["M9", 129.790, 24.800],
    ["M9", 141.080, 74.800],
    ["M9", 135.080, 74.800],
    ["M9", 129.790, 74.800],
    ["M9", 141.080, 121.450],
    ["M9", 135.080, 121.450],
    ["M9", 129.790, 121.450],
    ["M9", 170.290, 49.800],
    ["M9", 165.080, 49.800],
    ["M9", 159.080, 49.800],
    ["M9", 170.290, 99.800],
    ["M9", 165.080, 99.800],
    ["M9", 159.080, 99.800],
    ["M9", 194.790, 24.800],
    ["M9", 189.080, 24.800],
    ["M9", 183.080, 24.800],
    ["M9", 194.790, 74.800],
    ["M9", 189.080, 74.800],
    ["M9", 183.080, 74.800],
    ["M9", 194.790, 121.450],
    ["M9", 189.080, 121.450],
    ["M9", 183.080, 121.450],
    ["M9", 219.080, 49.800],
    ["M9", 213.080, 49.800],
    ["M9", 207.080, 49.800],
    ["M9", 219.080, 99.800],
    ["M9", 213.080, 99.800],
    ["M9", 207.080, 99.800],
    ["M9", 243.080, 24.800],
    ["M9", 237.080, 24.800],
    ["M9", 231.080, 24.800],
    ["M9", 243.080, 74.800],
    ["M9", 237.080, 74.800],
    ["M9", 231.080, 74.800],
    ["M9", 243.080, 121.450],
    ["M9", 237.080, 121.450],
    ["M9", 231.080, 121.450],
]
