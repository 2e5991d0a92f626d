# Written by flow/power.tcl from the bump map: M9 straps under each bump's landing
[power]
sources.VDD = [
  ["M9", 109.755, 17.045],
  ["M9", 104.355, 17.045],
  ["M9", 98.955, 17.045],
  ["M9", 212.355, 17.045],
  ["M9", 206.955, 17.045],
  ["M9", 201.555, 17.045],
  ["M9", 196.155, 17.045],
  ["M9", 61.155, 67.045],
  ["M9", 55.755, 67.045],
  ["M9", 50.355, 67.045],
  ["M9", 44.955, 67.045],
  ["M9", 163.755, 67.045],
  ["M9", 158.355, 67.045],
  ["M9", 152.955, 67.045],
  ["M9", 147.555, 67.045],
  ["M9", 260.955, 67.045],
  ["M9", 255.555, 67.045],
  ["M9", 250.155, 67.045],
  ["M9", 244.755, 67.045],
  ["M9", 212.355, 117.045],
  ["M9", 206.955, 117.045],
  ["M9", 201.555, 117.045],
  ["M9", 196.155, 117.045],
  ["M9", 61.155, 167.045],
  ["M9", 55.755, 167.045],
  ["M9", 50.355, 167.045],
  ["M9", 44.955, 167.045],
  ["M9", 163.755, 167.045],
  ["M9", 158.355, 167.045],
  ["M9", 152.955, 167.045],
  ["M9", 147.555, 167.045],
  ["M9", 260.955, 167.045],
  ["M9", 255.555, 167.045],
  ["M9", 250.155, 167.045],
  ["M9", 244.755, 167.045],
  ["M9", 109.755, 217.045],
  ["M9", 104.355, 217.045],
  ["M9", 98.955, 217.045],
  ["M9", 212.355, 217.045],
  ["M9", 206.955, 217.045],
  ["M9", 201.555, 217.045],
  ["M9", 196.155, 217.045],
]
sources.VSS = [
  ["M9", 63.855, 17.045],
  ["M9", 58.455, 17.045],
  ["M9", 53.055, 17.045],
  ["M9", 47.655, 17.045],
  ["M9", 161.055, 17.045],
  ["M9", 155.655, 17.045],
  ["M9", 150.255, 17.045],
  ["M9", 144.855, 17.045],
  ["M9", 263.655, 17.045],
  ["M9", 258.255, 17.045],
  ["M9", 252.855, 17.045],
  ["M9", 247.455, 17.045],
  ["M9", 112.455, 67.045],
  ["M9", 107.055, 67.045],
  ["M9", 101.655, 67.045],
  ["M9", 96.255, 67.045],
  ["M9", 209.655, 67.045],
  ["M9", 204.255, 67.045],
  ["M9", 198.855, 67.045],
  ["M9", 63.855, 117.045],
  ["M9", 58.455, 117.045],
  ["M9", 53.055, 117.045],
  ["M9", 47.655, 117.045],
  ["M9", 161.055, 117.045],
  ["M9", 155.655, 117.045],
  ["M9", 150.255, 117.045],
  ["M9", 144.855, 117.045],
  ["M9", 263.655, 117.045],
  ["M9", 258.255, 117.045],
  ["M9", 252.855, 117.045],
  ["M9", 247.455, 117.045],
  ["M9", 112.455, 167.045],
  ["M9", 107.055, 167.045],
  ["M9", 101.655, 167.045],
  ["M9", 96.255, 167.045],
  ["M9", 209.655, 167.045],
  ["M9", 204.255, 167.045],
  ["M9", 198.855, 167.045],
  ["M9", 63.855, 217.045],
  ["M9", 58.455, 217.045],
  ["M9", 53.055, 217.045],
  ["M9", 47.655, 217.045],
  ["M9", 161.055, 217.045],
  ["M9", 155.655, 217.045],
  ["M9", 150.255, 217.045],
  ["M9", 144.855, 217.045],
  ["M9", 263.655, 217.045],
  ["M9", 258.255, 217.045],
  ["M9", 252.855, 217.045],
  ["M9", 247.455, 217.045],
]
