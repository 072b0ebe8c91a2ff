# Bump feed points on the M9 straps, written by scripts/power_sources.tcl
# from the power grid: a staggered array centred on the core, each rail's
# bumps 45 um apart, each pad 16 um wide over the straps beneath it.
# Run make power-sources to write it again.

[power]
sources.VDD = [
  ["M9", 14.310, 29.485],
  ["M9", 14.310, 33.485],
  ["M9", 14.310, 37.485],
  ["M9", 14.310, 41.485],
  ["M9", 14.310, 45.485],
  ["M9", 7.830, 29.485],
  ["M9", 7.830, 33.485],
  ["M9", 7.830, 37.485],
  ["M9", 7.830, 41.485],
  ["M9", 7.830, 45.485],
  ["M9", 14.310, 74.485],
  ["M9", 14.310, 78.485],
  ["M9", 14.310, 82.485],
  ["M9", 14.310, 86.485],
  ["M9", 14.310, 90.485],
  ["M9", 7.830, 74.485],
  ["M9", 7.830, 78.485],
  ["M9", 7.830, 82.485],
  ["M9", 7.830, 86.485],
  ["M9", 7.830, 90.485],
  ["M9", 14.310, 119.485],
  ["M9", 14.310, 123.485],
  ["M9", 14.310, 127.485],
  ["M9", 14.310, 131.485],
  ["M9", 14.310, 135.485],
  ["M9", 7.830, 119.485],
  ["M9", 7.830, 123.485],
  ["M9", 7.830, 127.485],
  ["M9", 7.830, 131.485],
  ["M9", 7.830, 135.485],
  ["M9", 59.670, 29.485],
  ["M9", 59.670, 33.485],
  ["M9", 59.670, 37.485],
  ["M9", 59.670, 41.485],
  ["M9", 59.670, 45.485],
  ["M9", 53.190, 29.485],
  ["M9", 53.190, 33.485],
  ["M9", 53.190, 37.485],
  ["M9", 53.190, 41.485],
  ["M9", 53.190, 45.485],
  ["M9", 46.710, 29.485],
  ["M9", 46.710, 33.485],
  ["M9", 46.710, 37.485],
  ["M9", 46.710, 41.485],
  ["M9", 46.710, 45.485],
  ["M9", 59.670, 74.485],
  ["M9", 59.670, 78.485],
  ["M9", 59.670, 82.485],
  ["M9", 59.670, 86.485],
  ["M9", 59.670, 90.485],
  ["M9", 53.190, 74.485],
  ["M9", 53.190, 78.485],
  ["M9", 53.190, 82.485],
  ["M9", 53.190, 86.485],
  ["M9", 53.190, 90.485],
  ["M9", 46.710, 74.485],
  ["M9", 46.710, 78.485],
  ["M9", 46.710, 82.485],
  ["M9", 46.710, 86.485],
  ["M9", 46.710, 90.485],
  ["M9", 59.670, 119.485],
  ["M9", 59.670, 123.485],
  ["M9", 59.670, 127.485],
  ["M9", 59.670, 131.485],
  ["M9", 59.670, 135.485],
  ["M9", 53.190, 119.485],
  ["M9", 53.190, 123.485],
  ["M9", 53.190, 127.485],
  ["M9", 53.190, 131.485],
  ["M9", 53.190, 135.485],
  ["M9", 46.710, 119.485],
  ["M9", 46.710, 123.485],
  ["M9", 46.710, 127.485],
  ["M9", 46.710, 131.485],
  ["M9", 46.710, 135.485],
  ["M9", 105.030, 29.485],
  ["M9", 105.030, 33.485],
  ["M9", 105.030, 37.485],
  ["M9", 105.030, 41.485],
  ["M9", 105.030, 45.485],
  ["M9", 98.550, 29.485],
  ["M9", 98.550, 33.485],
  ["M9", 98.550, 37.485],
  ["M9", 98.550, 41.485],
  ["M9", 98.550, 45.485],
  ["M9", 92.070, 29.485],
  ["M9", 92.070, 33.485],
  ["M9", 92.070, 37.485],
  ["M9", 92.070, 41.485],
  ["M9", 92.070, 45.485],
  ["M9", 105.030, 74.485],
  ["M9", 105.030, 78.485],
  ["M9", 105.030, 82.485],
  ["M9", 105.030, 86.485],
  ["M9", 105.030, 90.485],
  ["M9", 98.550, 74.485],
  ["M9", 98.550, 78.485],
  ["M9", 98.550, 82.485],
  ["M9", 98.550, 86.485],
  ["M9", 98.550, 90.485],
  ["M9", 92.070, 74.485],
  ["M9", 92.070, 78.485],
  ["M9", 92.070, 82.485],
  ["M9", 92.070, 86.485],
  ["M9", 92.070, 90.485],
  ["M9", 105.030, 119.485],
  ["M9", 105.030, 123.485],
  ["M9", 105.030, 127.485],
  ["M9", 105.030, 131.485],
  ["M9", 105.030, 135.485],
  ["M9", 98.550, 119.485],
  ["M9", 98.550, 123.485],
  ["M9", 98.550, 127.485],
  ["M9", 98.550, 131.485],
  ["M9", 98.550, 135.485],
  ["M9", 92.070, 119.485],
  ["M9", 92.070, 123.485],
  ["M9", 92.070, 127.485],
  ["M9", 92.070, 131.485],
  ["M9", 92.070, 135.485],
  ["M9", 150.390, 29.485],
  ["M9", 150.390, 33.485],
  ["M9", 150.390, 37.485],
  ["M9", 150.390, 41.485],
  ["M9", 150.390, 45.485],
  ["M9", 143.910, 29.485],
  ["M9", 143.910, 33.485],
  ["M9", 143.910, 37.485],
  ["M9", 143.910, 41.485],
  ["M9", 143.910, 45.485],
  ["M9", 137.430, 29.485],
  ["M9", 137.430, 33.485],
  ["M9", 137.430, 37.485],
  ["M9", 137.430, 41.485],
  ["M9", 137.430, 45.485],
  ["M9", 150.390, 74.485],
  ["M9", 150.390, 78.485],
  ["M9", 150.390, 82.485],
  ["M9", 150.390, 86.485],
  ["M9", 150.390, 90.485],
  ["M9", 143.910, 74.485],
  ["M9", 143.910, 78.485],
  ["M9", 143.910, 82.485],
  ["M9", 143.910, 86.485],
  ["M9", 143.910, 90.485],
  ["M9", 137.430, 74.485],
  ["M9", 137.430, 78.485],
  ["M9", 137.430, 82.485],
  ["M9", 137.430, 86.485],
  ["M9", 137.430, 90.485],
  ["M9", 150.390, 119.485],
  ["M9", 150.390, 123.485],
  ["M9", 150.390, 127.485],
  ["M9", 150.390, 131.485],
  ["M9", 150.390, 135.485],
  ["M9", 143.910, 119.485],
  ["M9", 143.910, 123.485],
  ["M9", 143.910, 127.485],
  ["M9", 143.910, 131.485],
  ["M9", 143.910, 135.485],
  ["M9", 137.430, 119.485],
  ["M9", 137.430, 123.485],
  ["M9", 137.430, 127.485],
  ["M9", 137.430, 131.485],
  ["M9", 137.430, 135.485],
  ["M9", 195.750, 29.485],
  ["M9", 195.750, 33.485],
  ["M9", 195.750, 37.485],
  ["M9", 195.750, 41.485],
  ["M9", 195.750, 45.485],
  ["M9", 189.270, 29.485],
  ["M9", 189.270, 33.485],
  ["M9", 189.270, 37.485],
  ["M9", 189.270, 41.485],
  ["M9", 189.270, 45.485],
  ["M9", 182.790, 29.485],
  ["M9", 182.790, 33.485],
  ["M9", 182.790, 37.485],
  ["M9", 182.790, 41.485],
  ["M9", 182.790, 45.485],
  ["M9", 195.750, 74.485],
  ["M9", 195.750, 78.485],
  ["M9", 195.750, 82.485],
  ["M9", 195.750, 86.485],
  ["M9", 195.750, 90.485],
  ["M9", 189.270, 74.485],
  ["M9", 189.270, 78.485],
  ["M9", 189.270, 82.485],
  ["M9", 189.270, 86.485],
  ["M9", 189.270, 90.485],
  ["M9", 182.790, 74.485],
  ["M9", 182.790, 78.485],
  ["M9", 182.790, 82.485],
  ["M9", 182.790, 86.485],
  ["M9", 182.790, 90.485],
  ["M9", 195.750, 119.485],
  ["M9", 195.750, 123.485],
  ["M9", 195.750, 127.485],
  ["M9", 195.750, 131.485],
  ["M9", 195.750, 135.485],
  ["M9", 189.270, 119.485],
  ["M9", 189.270, 123.485],
  ["M9", 189.270, 127.485],
  ["M9", 189.270, 131.485],
  ["M9", 189.270, 135.485],
  ["M9", 182.790, 119.485],
  ["M9", 182.790, 123.485],
  ["M9", 182.790, 127.485],
  ["M9", 182.790, 131.485],
  ["M9", 182.790, 135.485],
]
sources.VSS = [
  ["M9", 36.990, 6.985],
  ["M9", 36.990, 10.985],
  ["M9", 36.990, 14.985],
  ["M9", 36.990, 18.985],
  ["M9", 36.990, 22.985],
  ["M9", 30.510, 6.985],
  ["M9", 30.510, 10.985],
  ["M9", 30.510, 14.985],
  ["M9", 30.510, 18.985],
  ["M9", 30.510, 22.985],
  ["M9", 24.030, 6.985],
  ["M9", 24.030, 10.985],
  ["M9", 24.030, 14.985],
  ["M9", 24.030, 18.985],
  ["M9", 24.030, 22.985],
  ["M9", 36.990, 51.985],
  ["M9", 36.990, 55.985],
  ["M9", 36.990, 59.985],
  ["M9", 36.990, 63.985],
  ["M9", 36.990, 67.985],
  ["M9", 30.510, 51.985],
  ["M9", 30.510, 55.985],
  ["M9", 30.510, 59.985],
  ["M9", 30.510, 63.985],
  ["M9", 30.510, 67.985],
  ["M9", 24.030, 51.985],
  ["M9", 24.030, 55.985],
  ["M9", 24.030, 59.985],
  ["M9", 24.030, 63.985],
  ["M9", 24.030, 67.985],
  ["M9", 36.990, 96.985],
  ["M9", 36.990, 100.985],
  ["M9", 36.990, 104.985],
  ["M9", 36.990, 108.985],
  ["M9", 36.990, 112.985],
  ["M9", 30.510, 96.985],
  ["M9", 30.510, 100.985],
  ["M9", 30.510, 104.985],
  ["M9", 30.510, 108.985],
  ["M9", 30.510, 112.985],
  ["M9", 24.030, 96.985],
  ["M9", 24.030, 100.985],
  ["M9", 24.030, 104.985],
  ["M9", 24.030, 108.985],
  ["M9", 24.030, 112.985],
  ["M9", 36.990, 141.985],
  ["M9", 36.990, 145.985],
  ["M9", 36.990, 149.985],
  ["M9", 36.990, 153.985],
  ["M9", 36.990, 157.985],
  ["M9", 30.510, 141.985],
  ["M9", 30.510, 145.985],
  ["M9", 30.510, 149.985],
  ["M9", 30.510, 153.985],
  ["M9", 30.510, 157.985],
  ["M9", 24.030, 141.985],
  ["M9", 24.030, 145.985],
  ["M9", 24.030, 149.985],
  ["M9", 24.030, 153.985],
  ["M9", 24.030, 157.985],
  ["M9", 82.350, 6.985],
  ["M9", 82.350, 10.985],
  ["M9", 82.350, 14.985],
  ["M9", 82.350, 18.985],
  ["M9", 82.350, 22.985],
  ["M9", 75.870, 6.985],
  ["M9", 75.870, 10.985],
  ["M9", 75.870, 14.985],
  ["M9", 75.870, 18.985],
  ["M9", 75.870, 22.985],
  ["M9", 69.390, 6.985],
  ["M9", 69.390, 10.985],
  ["M9", 69.390, 14.985],
  ["M9", 69.390, 18.985],
  ["M9", 69.390, 22.985],
  ["M9", 82.350, 51.985],
  ["M9", 82.350, 55.985],
  ["M9", 82.350, 59.985],
  ["M9", 82.350, 63.985],
  ["M9", 82.350, 67.985],
  ["M9", 75.870, 51.985],
  ["M9", 75.870, 55.985],
  ["M9", 75.870, 59.985],
  ["M9", 75.870, 63.985],
  ["M9", 75.870, 67.985],
  ["M9", 69.390, 51.985],
  ["M9", 69.390, 55.985],
  ["M9", 69.390, 59.985],
  ["M9", 69.390, 63.985],
  ["M9", 69.390, 67.985],
  ["M9", 82.350, 96.985],
  ["M9", 82.350, 100.985],
  ["M9", 82.350, 104.985],
  ["M9", 82.350, 108.985],
  ["M9", 82.350, 112.985],
  ["M9", 75.870, 96.985],
  ["M9", 75.870, 100.985],
  ["M9", 75.870, 104.985],
  ["M9", 75.870, 108.985],
  ["M9", 75.870, 112.985],
  ["M9", 69.390, 96.985],
  ["M9", 69.390, 100.985],
  ["M9", 69.390, 104.985],
  ["M9", 69.390, 108.985],
  ["M9", 69.390, 112.985],
  ["M9", 82.350, 141.985],
  ["M9", 82.350, 145.985],
  ["M9", 82.350, 149.985],
  ["M9", 82.350, 153.985],
  ["M9", 82.350, 157.985],
  ["M9", 75.870, 141.985],
  ["M9", 75.870, 145.985],
  ["M9", 75.870, 149.985],
  ["M9", 75.870, 153.985],
  ["M9", 75.870, 157.985],
  ["M9", 69.390, 141.985],
  ["M9", 69.390, 145.985],
  ["M9", 69.390, 149.985],
  ["M9", 69.390, 153.985],
  ["M9", 69.390, 157.985],
  ["M9", 127.710, 6.985],
  ["M9", 127.710, 10.985],
  ["M9", 127.710, 14.985],
  ["M9", 127.710, 18.985],
  ["M9", 127.710, 22.985],
  ["M9", 121.230, 6.985],
  ["M9", 121.230, 10.985],
  ["M9", 121.230, 14.985],
  ["M9", 121.230, 18.985],
  ["M9", 121.230, 22.985],
  ["M9", 114.750, 6.985],
  ["M9", 114.750, 10.985],
  ["M9", 114.750, 14.985],
  ["M9", 114.750, 18.985],
  ["M9", 114.750, 22.985],
  ["M9", 127.710, 51.985],
  ["M9", 127.710, 55.985],
  ["M9", 127.710, 59.985],
  ["M9", 127.710, 63.985],
  ["M9", 127.710, 67.985],
  ["M9", 121.230, 51.985],
  ["M9", 121.230, 55.985],
  ["M9", 121.230, 59.985],
  ["M9", 121.230, 63.985],
  ["M9", 121.230, 67.985],
  ["M9", 114.750, 51.985],
  ["M9", 114.750, 55.985],
  ["M9", 114.750, 59.985],
  ["M9", 114.750, 63.985],
  ["M9", 114.750, 67.985],
  ["M9", 127.710, 96.985],
  ["M9", 127.710, 100.985],
  ["M9", 127.710, 104.985],
  ["M9", 127.710, 108.985],
  ["M9", 127.710, 112.985],
  ["M9", 121.230, 96.985],
  ["M9", 121.230, 100.985],
  ["M9", 121.230, 104.985],
  ["M9", 121.230, 108.985],
  ["M9", 121.230, 112.985],
  ["M9", 114.750, 96.985],
  ["M9", 114.750, 100.985],
  ["M9", 114.750, 104.985],
  ["M9", 114.750, 108.985],
  ["M9", 114.750, 112.985],
  ["M9", 127.710, 141.985],
  ["M9", 127.710, 145.985],
  ["M9", 127.710, 149.985],
  ["M9", 127.710, 153.985],
  ["M9", 127.710, 157.985],
  ["M9", 121.230, 141.985],
  ["M9", 121.230, 145.985],
  ["M9", 121.230, 149.985],
  ["M9", 121.230, 153.985],
  ["M9", 121.230, 157.985],
  ["M9", 114.750, 141.985],
  ["M9", 114.750, 145.985],
  ["M9", 114.750, 149.985],
  ["M9", 114.750, 153.985],
  ["M9", 114.750, 157.985],
  ["M9", 173.070, 6.985],
  ["M9", 173.070, 10.985],
  ["M9", 173.070, 14.985],
  ["M9", 173.070, 18.985],
  ["M9", 173.070, 22.985],
  ["M9", 166.590, 6.985],
  ["M9", 166.590, 10.985],
  ["M9", 166.590, 14.985],
  ["M9", 166.590, 18.985],
  ["M9", 166.590, 22.985],
  ["M9", 160.110, 6.985],
  ["M9", 160.110, 10.985],
  ["M9", 160.110, 14.985],
  ["M9", 160.110, 18.985],
  ["M9", 160.110, 22.985],
  ["M9", 173.070, 51.985],
  ["M9", 173.070, 55.985],
  ["M9", 173.070, 59.985],
  ["M9", 173.070, 63.985],
  ["M9", 173.070, 67.985],
  ["M9", 166.590, 51.985],
  ["M9", 166.590, 55.985],
  ["M9", 166.590, 59.985],
  ["M9", 166.590, 63.985],
  ["M9", 166.590, 67.985],
  ["M9", 160.110, 51.985],
  ["M9", 160.110, 55.985],
  ["M9", 160.110, 59.985],
  ["M9", 160.110, 63.985],
  ["M9", 160.110, 67.985],
  ["M9", 173.070, 96.985],
  ["M9", 173.070, 100.985],
  ["M9", 173.070, 104.985],
  ["M9", 173.070, 108.985],
  ["M9", 173.070, 112.985],
  ["M9", 166.590, 96.985],
  ["M9", 166.590, 100.985],
  ["M9", 166.590, 104.985],
  ["M9", 166.590, 108.985],
  ["M9", 166.590, 112.985],
  ["M9", 160.110, 96.985],
  ["M9", 160.110, 100.985],
  ["M9", 160.110, 104.985],
  ["M9", 160.110, 108.985],
  ["M9", 160.110, 112.985],
  ["M9", 173.070, 141.985],
  ["M9", 173.070, 145.985],
  ["M9", 173.070, 149.985],
  ["M9", 173.070, 153.985],
  ["M9", 173.070, 157.985],
  ["M9", 166.590, 141.985],
  ["M9", 166.590, 145.985],
  ["M9", 166.590, 149.985],
  ["M9", 166.590, 153.985],
  ["M9", 166.590, 157.985],
  ["M9", 160.110, 141.985],
  ["M9", 160.110, 145.985],
  ["M9", 160.110, 149.985],
  ["M9", 160.110, 153.985],
  ["M9", 160.110, 157.985],
]
