# Written by flow/power.tcl from the bump map: M9 straps under each bump's landing
[power]
sources.VDD = [
  ["M9", 109.755, 12.995],
  ["M9", 104.355, 12.995],
  ["M9", 98.955, 12.995],
  ["M9", 93.555, 12.995],
  ["M9", 206.955, 12.995],
  ["M9", 201.555, 12.995],
  ["M9", 196.155, 12.995],
  ["M9", 190.755, 12.995],
  ["M9", 55.755, 62.995],
  ["M9", 50.355, 62.995],
  ["M9", 44.955, 62.995],
  ["M9", 158.355, 62.995],
  ["M9", 152.955, 62.995],
  ["M9", 147.555, 62.995],
  ["M9", 142.155, 62.995],
  ["M9", 255.555, 62.995],
  ["M9", 250.155, 62.995],
  ["M9", 244.755, 62.995],
  ["M9", 206.955, 112.995],
  ["M9", 201.555, 112.995],
  ["M9", 196.155, 112.995],
  ["M9", 190.755, 112.995],
  ["M9", 55.755, 162.995],
  ["M9", 50.355, 162.995],
  ["M9", 44.955, 162.995],
  ["M9", 158.355, 162.995],
  ["M9", 152.955, 162.995],
  ["M9", 147.555, 162.995],
  ["M9", 142.155, 162.995],
  ["M9", 255.555, 162.995],
  ["M9", 250.155, 162.995],
  ["M9", 244.755, 162.995],
  ["M9", 109.755, 212.995],
  ["M9", 104.355, 212.995],
  ["M9", 98.955, 212.995],
  ["M9", 93.555, 212.995],
  ["M9", 206.955, 212.995],
  ["M9", 201.555, 212.995],
  ["M9", 196.155, 212.995],
  ["M9", 190.755, 212.995],
]
sources.VSS = [
  ["M9", 58.455, 12.995],
  ["M9", 53.055, 12.995],
  ["M9", 47.655, 12.995],
  ["M9", 42.255, 12.995],
  ["M9", 155.655, 12.995],
  ["M9", 150.255, 12.995],
  ["M9", 144.855, 12.995],
  ["M9", 258.255, 12.995],
  ["M9", 252.855, 12.995],
  ["M9", 247.455, 12.995],
  ["M9", 242.055, 12.995],
  ["M9", 107.055, 62.995],
  ["M9", 101.655, 62.995],
  ["M9", 96.255, 62.995],
  ["M9", 90.855, 62.995],
  ["M9", 209.655, 62.995],
  ["M9", 204.255, 62.995],
  ["M9", 198.855, 62.995],
  ["M9", 193.455, 62.995],
  ["M9", 58.455, 112.995],
  ["M9", 53.055, 112.995],
  ["M9", 47.655, 112.995],
  ["M9", 42.255, 112.995],
  ["M9", 155.655, 112.995],
  ["M9", 150.255, 112.995],
  ["M9", 144.855, 112.995],
  ["M9", 258.255, 112.995],
  ["M9", 252.855, 112.995],
  ["M9", 247.455, 112.995],
  ["M9", 242.055, 112.995],
  ["M9", 107.055, 162.995],
  ["M9", 101.655, 162.995],
  ["M9", 96.255, 162.995],
  ["M9", 90.855, 162.995],
  ["M9", 209.655, 162.995],
  ["M9", 204.255, 162.995],
  ["M9", 198.855, 162.995],
  ["M9", 193.455, 162.995],
  ["M9", 58.455, 212.995],
  ["M9", 53.055, 212.995],
  ["M9", 47.655, 212.995],
  ["M9", 42.255, 212.995],
  ["M9", 155.655, 212.995],
  ["M9", 150.255, 212.995],
  ["M9", 144.855, 212.995],
  ["M9", 258.255, 212.995],
  ["M9", 252.855, 212.995],
  ["M9", 247.455, 212.995],
  ["M9", 242.055, 212.995],
]
