# Written by scripts/power_sources.py from the final layouts. Do not edit.
[power]
sources.VDD = [
  ["TopMetal2", 13.08, 47.34],
  ["TopMetal2", 3874.92, 47.34],
  ["TopMetal2", 13.08, 143.34],
  ["TopMetal2", 3874.92, 143.34],
  ["TopMetal2", 13.08, 239.34],
  ["TopMetal2", 3874.92, 239.34],
  ["TopMetal2", 13.08, 335.34],
  ["TopMetal2", 3874.92, 335.34],
  ["TopMetal2", 13.08, 431.34],
  ["TopMetal2", 3874.92, 431.34],
  ["TopMetal2", 13.08, 527.34],
  ["TopMetal2", 3874.92, 527.34],
  ["TopMetal2", 13.08, 623.34],
  ["TopMetal2", 3874.92, 623.34],
  ["TopMetal2", 13.08, 719.34],
  ["TopMetal2", 3874.92, 719.34],
  ["TopMetal2", 13.08, 815.34],
  ["TopMetal2", 3874.92, 815.34],
  ["TopMetal2", 13.08, 911.34],
  ["TopMetal2", 3874.92, 911.34],
  ["TopMetal2", 13.08, 1007.34],
  ["TopMetal2", 3874.92, 1007.34],
  ["TopMetal2", 13.08, 1103.34],
  ["TopMetal2", 3874.92, 1103.34],
  ["TopMetal2", 13.08, 1199.34],
  ["TopMetal2", 3874.92, 1199.34],
  ["TopMetal2", 13.08, 1295.34],
  ["TopMetal2", 3874.92, 1295.34],
  ["TopMetal2", 13.08, 1391.34],
  ["TopMetal2", 3874.92, 1391.34],
  ["TopMetal2", 13.08, 1487.34],
  ["TopMetal2", 3874.92, 1487.34],
  ["TopMetal2", 13.08, 1583.34],
  ["TopMetal2", 3874.92, 1583.34],
  ["TopMetal2", 13.08, 1679.34],
  ["TopMetal2", 3874.92, 1679.34],
  ["TopMetal2", 13.08, 1775.34],
  ["TopMetal2", 3874.92, 1775.34],
  ["TopMetal2", 13.08, 1871.34],
  ["TopMetal2", 3874.92, 1871.34],
  ["TopMetal2", 13.08, 1967.34],
  ["TopMetal2", 3874.92, 1967.34],
  ["TopMetal2", 13.08, 2063.34],
  ["TopMetal2", 3874.92, 2063.34],
  ["TopMetal2", 13.08, 2159.34],
  ["TopMetal2", 3874.92, 2159.34],
  ["TopMetal2", 13.08, 2255.34],
  ["TopMetal2", 3874.92, 2255.34],
  ["TopMetal2", 13.08, 2351.34],
  ["TopMetal2", 3874.92, 2351.34],
  ["TopMetal2", 13.08, 2447.34],
  ["TopMetal2", 3874.92, 2447.34],
  ["TopMetal2", 13.08, 2543.34],
  ["TopMetal2", 3874.92, 2543.34],
  ["TopMetal2", 13.08, 2639.34],
  ["TopMetal2", 3874.92, 2639.34],
  ["TopMetal2", 13.08, 2735.34],
  ["TopMetal2", 3874.92, 2735.34],
  ["TopMetal2", 13.08, 2831.34],
  ["TopMetal2", 3874.92, 2831.34],
  ["TopMetal2", 13.08, 2927.34],
  ["TopMetal2", 3874.92, 2927.34],
]
sources.VSS = [
  ["TopMetal2", 13.08, 23.34],
  ["TopMetal2", 3874.92, 23.34],
  ["TopMetal2", 13.08, 119.34],
  ["TopMetal2", 3874.92, 119.34],
  ["TopMetal2", 13.08, 215.34],
  ["TopMetal2", 3874.92, 215.34],
  ["TopMetal2", 13.08, 311.34],
  ["TopMetal2", 3874.92, 311.34],
  ["TopMetal2", 13.08, 407.34],
  ["TopMetal2", 3874.92, 407.34],
  ["TopMetal2", 13.08, 503.34],
  ["TopMetal2", 3874.92, 503.34],
  ["TopMetal2", 13.08, 599.34],
  ["TopMetal2", 3874.92, 599.34],
  ["TopMetal2", 13.08, 695.34],
  ["TopMetal2", 3874.92, 695.34],
  ["TopMetal2", 13.08, 791.34],
  ["TopMetal2", 3874.92, 791.34],
  ["TopMetal2", 13.08, 887.34],
  ["TopMetal2", 3874.92, 887.34],
  ["TopMetal2", 13.08, 983.34],
  ["TopMetal2", 3874.92, 983.34],
  ["TopMetal2", 13.08, 1079.34],
  ["TopMetal2", 3874.92, 1079.34],
  ["TopMetal2", 13.08, 1175.34],
  ["TopMetal2", 3874.92, 1175.34],
  ["TopMetal2", 13.08, 1271.34],
  ["TopMetal2", 3874.92, 1271.34],
  ["TopMetal2", 13.08, 1367.34],
  ["TopMetal2", 3874.92, 1367.34],
  ["TopMetal2", 13.08, 1463.34],
  ["TopMetal2", 3874.92, 1463.34],
  ["TopMetal2", 13.08, 1559.34],
  ["TopMetal2", 3874.92, 1559.34],
  ["TopMetal2", 13.08, 1655.34],
  ["TopMetal2", 3874.92, 1655.34],
  ["TopMetal2", 13.08, 1751.34],
  ["TopMetal2", 3874.92, 1751.34],
  ["TopMetal2", 13.08, 1847.34],
  ["TopMetal2", 3874.92, 1847.34],
  ["TopMetal2", 13.08, 1943.34],
  ["TopMetal2", 3874.92, 1943.34],
  ["TopMetal2", 13.08, 2039.34],
  ["TopMetal2", 3874.92, 2039.34],
  ["TopMetal2", 13.08, 2135.34],
  ["TopMetal2", 3874.92, 2135.34],
  ["TopMetal2", 13.08, 2231.34],
  ["TopMetal2", 3874.92, 2231.34],
  ["TopMetal2", 13.08, 2327.34],
  ["TopMetal2", 3874.92, 2327.34],
  ["TopMetal2", 13.08, 2423.34],
  ["TopMetal2", 3874.92, 2423.34],
  ["TopMetal2", 13.08, 2519.34],
  ["TopMetal2", 3874.92, 2519.34],
  ["TopMetal2", 13.08, 2615.34],
  ["TopMetal2", 3874.92, 2615.34],
  ["TopMetal2", 13.08, 2711.34],
  ["TopMetal2", 3874.92, 2711.34],
  ["TopMetal2", 13.08, 2807.34],
  ["TopMetal2", 3874.92, 2807.34],
  ["TopMetal2", 13.08, 2903.34],
  ["TopMetal2", 3874.92, 2903.34],
]
