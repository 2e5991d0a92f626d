# Written by flow/power.tcl from the bump map: M9 straps under each bump's landing
[power]
sources.VDD = [
  ["M9", 104.355, 11.780],
  ["M9", 98.955, 11.780],
  ["M9", 93.555, 11.780],
  ["M9", 206.955, 11.780],
  ["M9", 201.555, 11.780],
  ["M9", 196.155, 11.780],
  ["M9", 190.755, 11.780],
  ["M9", 55.755, 61.780],
  ["M9", 50.355, 61.780],
  ["M9", 44.955, 61.780],
  ["M9", 39.555, 61.780],
  ["M9", 158.355, 61.780],
  ["M9", 152.955, 61.780],
  ["M9", 147.555, 61.780],
  ["M9", 142.155, 61.780],
  ["M9", 255.555, 61.780],
  ["M9", 250.155, 61.780],
  ["M9", 244.755, 61.780],
  ["M9", 206.955, 111.780],
  ["M9", 201.555, 111.780],
  ["M9", 196.155, 111.780],
  ["M9", 190.755, 111.780],
  ["M9", 55.755, 161.780],
  ["M9", 50.355, 161.780],
  ["M9", 44.955, 161.780],
  ["M9", 39.555, 161.780],
  ["M9", 158.355, 161.780],
  ["M9", 152.955, 161.780],
  ["M9", 147.555, 161.780],
  ["M9", 142.155, 161.780],
  ["M9", 255.555, 161.780],
  ["M9", 250.155, 161.780],
  ["M9", 244.755, 161.780],
  ["M9", 104.355, 211.780],
  ["M9", 98.955, 211.780],
  ["M9", 93.555, 211.780],
  ["M9", 206.955, 211.780],
  ["M9", 201.555, 211.780],
  ["M9", 196.155, 211.780],
  ["M9", 190.755, 211.780],
]
sources.VSS = [
  ["M9", 58.455, 11.780],
  ["M9", 53.055, 11.780],
  ["M9", 47.655, 11.780],
  ["M9", 42.255, 11.780],
  ["M9", 155.655, 11.780],
  ["M9", 150.255, 11.780],
  ["M9", 144.855, 11.780],
  ["M9", 139.455, 11.780],
  ["M9", 258.255, 11.780],
  ["M9", 252.855, 11.780],
  ["M9", 247.455, 11.780],
  ["M9", 242.055, 11.780],
  ["M9", 107.055, 61.780],
  ["M9", 101.655, 61.780],
  ["M9", 96.255, 61.780],
  ["M9", 90.855, 61.780],
  ["M9", 204.255, 61.780],
  ["M9", 198.855, 61.780],
  ["M9", 193.455, 61.780],
  ["M9", 58.455, 111.780],
  ["M9", 53.055, 111.780],
  ["M9", 47.655, 111.780],
  ["M9", 42.255, 111.780],
  ["M9", 155.655, 111.780],
  ["M9", 150.255, 111.780],
  ["M9", 144.855, 111.780],
  ["M9", 139.455, 111.780],
  ["M9", 258.255, 111.780],
  ["M9", 252.855, 111.780],
  ["M9", 247.455, 111.780],
  ["M9", 242.055, 111.780],
  ["M9", 107.055, 161.780],
  ["M9", 101.655, 161.780],
  ["M9", 96.255, 161.780],
  ["M9", 90.855, 161.780],
  ["M9", 204.255, 161.780],
  ["M9", 198.855, 161.780],
  ["M9", 193.455, 161.780],
  ["M9", 58.455, 211.780],
  ["M9", 53.055, 211.780],
  ["M9", 47.655, 211.780],
  ["M9", 42.255, 211.780],
  ["M9", 155.655, 211.780],
  ["M9", 150.255, 211.780],
  ["M9", 144.855, 211.780],
  ["M9", 139.455, 211.780],
  ["M9", 258.255, 211.780],
  ["M9", 252.855, 211.780],
  ["M9", 247.455, 211.780],
  ["M9", 242.055, 211.780],
]
