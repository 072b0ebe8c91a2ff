# Bump feed points on the M9 straps, written by scripts/power_sources.tcl
# from the power grid: a staggered array centred on the core, each rail's
# bumps 50 um apart. Run make power-sources to write it again.

[power]
sources.VDD = [
  ["M9", 40.230, 23.305],
  ["M9", 40.230, 73.305],
  ["M9", 40.230, 123.305],
  ["M9", 85.590, 23.305],
  ["M9", 85.590, 73.305],
  ["M9", 85.590, 123.305],
  ["M9", 137.430, 23.305],
  ["M9", 137.430, 73.305],
  ["M9", 137.430, 123.305],
]
sources.VSS = [
  ["M9", 11.070, 48.305],
  ["M9", 11.070, 98.305],
  ["M9", 62.910, 48.305],
  ["M9", 62.910, 98.305],
  ["M9", 114.750, 48.305],
  ["M9", 114.750, 98.305],
  ["M9", 160.110, 48.305],
  ["M9", 160.110, 98.305],
]
