# Bump feed points on the M9 straps, written by scripts/power_sources.tcl
# from the power grid: a staggered array centred on the core, each rail's
# bumps 50 um apart, each pad 16 um wide over the straps beneath it.
# Run make power-sources to write it again.

[power]
sources.VDD = [
  ["M9", 40.230, 15.305],
  ["M9", 40.230, 19.305],
  ["M9", 40.230, 23.305],
  ["M9", 40.230, 27.305],
  ["M9", 40.230, 31.305],
  ["M9", 33.750, 15.305],
  ["M9", 33.750, 19.305],
  ["M9", 33.750, 23.305],
  ["M9", 33.750, 27.305],
  ["M9", 33.750, 31.305],
  ["M9", 40.230, 65.305],
  ["M9", 40.230, 69.305],
  ["M9", 40.230, 73.305],
  ["M9", 40.230, 77.305],
  ["M9", 40.230, 81.305],
  ["M9", 33.750, 65.305],
  ["M9", 33.750, 69.305],
  ["M9", 33.750, 73.305],
  ["M9", 33.750, 77.305],
  ["M9", 33.750, 81.305],
  ["M9", 40.230, 115.305],
  ["M9", 40.230, 119.305],
  ["M9", 40.230, 123.305],
  ["M9", 40.230, 127.305],
  ["M9", 40.230, 131.305],
  ["M9", 33.750, 115.305],
  ["M9", 33.750, 119.305],
  ["M9", 33.750, 123.305],
  ["M9", 33.750, 127.305],
  ["M9", 33.750, 131.305],
  ["M9", 92.070, 15.305],
  ["M9", 92.070, 19.305],
  ["M9", 92.070, 23.305],
  ["M9", 92.070, 27.305],
  ["M9", 92.070, 31.305],
  ["M9", 85.590, 15.305],
  ["M9", 85.590, 19.305],
  ["M9", 85.590, 23.305],
  ["M9", 85.590, 27.305],
  ["M9", 85.590, 31.305],
  ["M9", 92.070, 65.305],
  ["M9", 92.070, 69.305],
  ["M9", 92.070, 73.305],
  ["M9", 92.070, 77.305],
  ["M9", 92.070, 81.305],
  ["M9", 85.590, 65.305],
  ["M9", 85.590, 69.305],
  ["M9", 85.590, 73.305],
  ["M9", 85.590, 77.305],
  ["M9", 85.590, 81.305],
  ["M9", 92.070, 115.305],
  ["M9", 92.070, 119.305],
  ["M9", 92.070, 123.305],
  ["M9", 92.070, 127.305],
  ["M9", 92.070, 131.305],
  ["M9", 85.590, 115.305],
  ["M9", 85.590, 119.305],
  ["M9", 85.590, 123.305],
  ["M9", 85.590, 127.305],
  ["M9", 85.590, 131.305],
  ["M9", 143.910, 15.305],
  ["M9", 143.910, 19.305],
  ["M9", 143.910, 23.305],
  ["M9", 143.910, 27.305],
  ["M9", 143.910, 31.305],
  ["M9", 137.430, 15.305],
  ["M9", 137.430, 19.305],
  ["M9", 137.430, 23.305],
  ["M9", 137.430, 27.305],
  ["M9", 137.430, 31.305],
  ["M9", 130.950, 15.305],
  ["M9", 130.950, 19.305],
  ["M9", 130.950, 23.305],
  ["M9", 130.950, 27.305],
  ["M9", 130.950, 31.305],
  ["M9", 143.910, 65.305],
  ["M9", 143.910, 69.305],
  ["M9", 143.910, 73.305],
  ["M9", 143.910, 77.305],
  ["M9", 143.910, 81.305],
  ["M9", 137.430, 65.305],
  ["M9", 137.430, 69.305],
  ["M9", 137.430, 73.305],
  ["M9", 137.430, 77.305],
  ["M9", 137.430, 81.305],
  ["M9", 130.950, 65.305],
  ["M9", 130.950, 69.305],
  ["M9", 130.950, 73.305],
  ["M9", 130.950, 77.305],
  ["M9", 130.950, 81.305],
  ["M9", 143.910, 115.305],
  ["M9", 143.910, 119.305],
  ["M9", 143.910, 123.305],
  ["M9", 143.910, 127.305],
  ["M9", 143.910, 131.305],
  ["M9", 137.430, 115.305],
  ["M9", 137.430, 119.305],
  ["M9", 137.430, 123.305],
  ["M9", 137.430, 127.305],
  ["M9", 137.430, 131.305],
  ["M9", 130.950, 115.305],
  ["M9", 130.950, 119.305],
  ["M9", 130.950, 123.305],
  ["M9", 130.950, 127.305],
  ["M9", 130.950, 131.305],
]
sources.VSS = [
  ["M9", 17.550, 40.305],
  ["M9", 17.550, 44.305],
  ["M9", 17.550, 48.305],
  ["M9", 17.550, 52.305],
  ["M9", 17.550, 56.305],
  ["M9", 11.070, 40.305],
  ["M9", 11.070, 44.305],
  ["M9", 11.070, 48.305],
  ["M9", 11.070, 52.305],
  ["M9", 11.070, 56.305],
  ["M9", 17.550, 90.305],
  ["M9", 17.550, 94.305],
  ["M9", 17.550, 98.305],
  ["M9", 17.550, 102.305],
  ["M9", 17.550, 106.305],
  ["M9", 11.070, 90.305],
  ["M9", 11.070, 94.305],
  ["M9", 11.070, 98.305],
  ["M9", 11.070, 102.305],
  ["M9", 11.070, 106.305],
  ["M9", 69.390, 40.305],
  ["M9", 69.390, 44.305],
  ["M9", 69.390, 48.305],
  ["M9", 69.390, 52.305],
  ["M9", 69.390, 56.305],
  ["M9", 62.910, 40.305],
  ["M9", 62.910, 44.305],
  ["M9", 62.910, 48.305],
  ["M9", 62.910, 52.305],
  ["M9", 62.910, 56.305],
  ["M9", 56.430, 40.305],
  ["M9", 56.430, 44.305],
  ["M9", 56.430, 48.305],
  ["M9", 56.430, 52.305],
  ["M9", 56.430, 56.305],
  ["M9", 69.390, 90.305],
  ["M9", 69.390, 94.305],
  ["M9", 69.390, 98.305],
  ["M9", 69.390, 102.305],
  ["M9", 69.390, 106.305],
  ["M9", 62.910, 90.305],
  ["M9", 62.910, 94.305],
  ["M9", 62.910, 98.305],
  ["M9", 62.910, 102.305],
  ["M9", 62.910, 106.305],
  ["M9", 56.430, 90.305],
  ["M9", 56.430, 94.305],
  ["M9", 56.430, 98.305],
  ["M9", 56.430, 102.305],
  ["M9", 56.430, 106.305],
  ["M9", 114.750, 40.305],
  ["M9", 114.750, 44.305],
  ["M9", 114.750, 48.305],
  ["M9", 114.750, 52.305],
  ["M9", 114.750, 56.305],
  ["M9", 108.270, 40.305],
  ["M9", 108.270, 44.305],
  ["M9", 108.270, 48.305],
  ["M9", 108.270, 52.305],
  ["M9", 108.270, 56.305],
  ["M9", 114.750, 90.305],
  ["M9", 114.750, 94.305],
  ["M9", 114.750, 98.305],
  ["M9", 114.750, 102.305],
  ["M9", 114.750, 106.305],
  ["M9", 108.270, 90.305],
  ["M9", 108.270, 94.305],
  ["M9", 108.270, 98.305],
  ["M9", 108.270, 102.305],
  ["M9", 108.270, 106.305],
  ["M9", 166.590, 40.305],
  ["M9", 166.590, 44.305],
  ["M9", 166.590, 48.305],
  ["M9", 166.590, 52.305],
  ["M9", 166.590, 56.305],
  ["M9", 160.110, 40.305],
  ["M9", 160.110, 44.305],
  ["M9", 160.110, 48.305],
  ["M9", 160.110, 52.305],
  ["M9", 160.110, 56.305],
  ["M9", 166.590, 90.305],
  ["M9", 166.590, 94.305],
  ["M9", 166.590, 98.305],
  ["M9", 166.590, 102.305],
  ["M9", 166.590, 106.305],
  ["M9", 160.110, 90.305],
  ["M9", 160.110, 94.305],
  ["M9", 160.110, 98.305],
  ["M9", 160.110, 102.305],
  ["M9", 160.110, 106.305],
]
