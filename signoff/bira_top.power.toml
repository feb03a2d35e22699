# Written by scripts/power_sources.py from the final layouts. Do not edit.
[power]
sources.VDD = [
  ["TopMetal2", 13.08, 47.34],
  ["TopMetal2", 3926.76, 47.34],
  ["TopMetal2", 13.08, 143.34],
  ["TopMetal2", 3926.76, 143.34],
  ["TopMetal2", 13.08, 239.34],
  ["TopMetal2", 3926.76, 239.34],
  ["TopMetal2", 13.08, 335.34],
  ["TopMetal2", 3926.76, 335.34],
  ["TopMetal2", 13.08, 431.34],
  ["TopMetal2", 3926.76, 431.34],
  ["TopMetal2", 13.08, 527.34],
  ["TopMetal2", 3926.76, 527.34],
  ["TopMetal2", 13.08, 623.34],
  ["TopMetal2", 3926.76, 623.34],
  ["TopMetal2", 13.08, 719.34],
  ["TopMetal2", 3926.76, 719.34],
  ["TopMetal2", 13.08, 815.34],
  ["TopMetal2", 3926.76, 815.34],
  ["TopMetal2", 13.08, 911.34],
  ["TopMetal2", 3926.76, 911.34],
  ["TopMetal2", 13.08, 1007.34],
  ["TopMetal2", 3926.76, 1007.34],
  ["TopMetal2", 13.08, 1103.34],
  ["TopMetal2", 3926.76, 1103.34],
  ["TopMetal2", 13.08, 1199.34],
  ["TopMetal2", 3926.76, 1199.34],
  ["TopMetal2", 13.08, 1295.34],
  ["TopMetal2", 3926.76, 1295.34],
  ["TopMetal2", 13.08, 1391.34],
  ["TopMetal2", 3926.76, 1391.34],
  ["TopMetal2", 13.08, 1487.34],
  ["TopMetal2", 3926.76, 1487.34],
  ["TopMetal2", 13.08, 1583.34],
  ["TopMetal2", 3926.76, 1583.34],
  ["TopMetal2", 13.08, 1679.34],
  ["TopMetal2", 3926.76, 1679.34],
  ["TopMetal2", 13.08, 1775.34],
  ["TopMetal2", 3926.76, 1775.34],
  ["TopMetal2", 13.08, 1871.34],
  ["TopMetal2", 3926.76, 1871.34],
  ["TopMetal2", 13.08, 1967.34],
  ["TopMetal2", 3926.76, 1967.34],
  ["TopMetal2", 13.08, 2063.34],
  ["TopMetal2", 3926.76, 2063.34],
  ["TopMetal2", 13.08, 2159.34],
  ["TopMetal2", 3926.76, 2159.34],
  ["TopMetal2", 13.08, 2255.34],
  ["TopMetal2", 3926.76, 2255.34],
  ["TopMetal2", 13.08, 2351.34],
  ["TopMetal2", 3926.76, 2351.34],
  ["TopMetal2", 13.08, 2447.34],
  ["TopMetal2", 3926.76, 2447.34],
  ["TopMetal2", 13.08, 2543.34],
  ["TopMetal2", 3926.76, 2543.34],
  ["TopMetal2", 13.08, 2639.34],
  ["TopMetal2", 3926.76, 2639.34],
  ["TopMetal2", 13.08, 2735.34],
  ["TopMetal2", 3926.76, 2735.34],
  ["TopMetal2", 13.08, 2831.34],
  ["TopMetal2", 3926.76, 2831.34],
  ["TopMetal2", 13.08, 2927.34],
  ["TopMetal2", 3926.76, 2927.34],
]
sources.VSS = [
  ["TopMetal2", 13.08, 23.34],
  ["TopMetal2", 3926.76, 23.34],
  ["TopMetal2", 13.08, 119.34],
  ["TopMetal2", 3926.76, 119.34],
  ["TopMetal2", 13.08, 215.34],
  ["TopMetal2", 3926.76, 215.34],
  ["TopMetal2", 13.08, 311.34],
  ["TopMetal2", 3926.76, 311.34],
  ["TopMetal2", 13.08, 407.34],
  ["TopMetal2", 3926.76, 407.34],
  ["TopMetal2", 13.08, 503.34],
  ["TopMetal2", 3926.76, 503.34],
  ["TopMetal2", 13.08, 599.34],
  ["TopMetal2", 3926.76, 599.34],
  ["TopMetal2", 13.08, 695.34],
  ["TopMetal2", 3926.76, 695.34],
  ["TopMetal2", 13.08, 791.34],
  ["TopMetal2", 3926.76, 791.34],
  ["TopMetal2", 13.08, 887.34],
  ["TopMetal2", 3926.76, 887.34],
  ["TopMetal2", 13.08, 983.34],
  ["TopMetal2", 3926.76, 983.34],
  ["TopMetal2", 13.08, 1079.34],
  ["TopMetal2", 3926.76, 1079.34],
  ["TopMetal2", 13.08, 1175.34],
  ["TopMetal2", 3926.76, 1175.34],
  ["TopMetal2", 13.08, 1271.34],
  ["TopMetal2", 3926.76, 1271.34],
  ["TopMetal2", 13.08, 1367.34],
  ["TopMetal2", 3926.76, 1367.34],
  ["TopMetal2", 13.08, 1463.34],
  ["TopMetal2", 3926.76, 1463.34],
  ["TopMetal2", 13.08, 1559.34],
  ["TopMetal2", 3926.76, 1559.34],
  ["TopMetal2", 13.08, 1655.34],
  ["TopMetal2", 3926.76, 1655.34],
  ["TopMetal2", 13.08, 1751.34],
  ["TopMetal2", 3926.76, 1751.34],
  ["TopMetal2", 13.08, 1847.34],
  ["TopMetal2", 3926.76, 1847.34],
  ["TopMetal2", 13.08, 1943.34],
  ["TopMetal2", 3926.76, 1943.34],
  ["TopMetal2", 13.08, 2039.34],
  ["TopMetal2", 3926.76, 2039.34],
  ["TopMetal2", 13.08, 2135.34],
  ["TopMetal2", 3926.76, 2135.34],
  ["TopMetal2", 13.08, 2231.34],
  ["TopMetal2", 3926.76, 2231.34],
  ["TopMetal2", 13.08, 2327.34],
  ["TopMetal2", 3926.76, 2327.34],
  ["TopMetal2", 13.08, 2423.34],
  ["TopMetal2", 3926.76, 2423.34],
  ["TopMetal2", 13.08, 2519.34],
  ["TopMetal2", 3926.76, 2519.34],
  ["TopMetal2", 13.08, 2615.34],
  ["TopMetal2", 3926.76, 2615.34],
  ["TopMetal2", 13.08, 2711.34],
  ["TopMetal2", 3926.76, 2711.34],
  ["TopMetal2", 13.08, 2807.34],
  ["TopMetal2", 3926.76, 2807.34],
  ["TopMetal2", 13.08, 2903.34],
  ["TopMetal2", 3926.76, 2903.34],
  ["TopMetal2", 13.08, 2999.34],
  ["TopMetal2", 3926.76, 2999.34],
]
