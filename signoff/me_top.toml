include = "signoff/me_top.limits.toml"
design = "designs/me_top.json"

[files]
synth = "build/me_top/synth/me_top.v"
def = "build/me_top/final/me_top.def"
gds = "build/me_top/final/me_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/me_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_top.shift.sdc"]

[[macro]]
name = "me_part"
lef = "build/me_part/views/me_part.lef"
gds = "build/me_part/final/me_part.gds"
lib = { slow = "build/me_part/views/me_part_SS.lib", typical = "build/me_part/views/me_part_TT.lib", fast = "build/me_part/views/me_part_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own flops are stitched by location after the first global placement, between the lockup latches behind u_part7 and scan_out"

[power]
workload = "test=workload"
# bumps on M9, each rail every 80 um and the rails staggered by 40 um, as the
# floorplan places the M9 straps under them; a bump's 16 um pad feeds the strap
# along its width, so each bump is nine points 2 um apart on the strap
sources.VDD = [
  ["M9", 60.00, 43.34], ["M9", 60.00, 45.34], ["M9", 60.00, 47.34], ["M9", 60.00, 49.34],
  ["M9", 60.00, 51.34], ["M9", 60.00, 53.34], ["M9", 60.00, 55.34], ["M9", 60.00, 57.34],
  ["M9", 60.00, 59.34], ["M9", 60.00, 123.34], ["M9", 60.00, 125.34], ["M9", 60.00, 127.34],
  ["M9", 60.00, 129.34], ["M9", 60.00, 131.34], ["M9", 60.00, 133.34], ["M9", 60.00, 135.34],
  ["M9", 60.00, 137.34], ["M9", 60.00, 139.34], ["M9", 60.00, 203.34], ["M9", 60.00, 205.34],
  ["M9", 60.00, 207.34], ["M9", 60.00, 209.34], ["M9", 60.00, 211.34], ["M9", 60.00, 213.34],
  ["M9", 60.00, 215.34], ["M9", 60.00, 217.34], ["M9", 60.00, 219.34], ["M9", 140.00, 43.34],
  ["M9", 140.00, 45.34], ["M9", 140.00, 47.34], ["M9", 140.00, 49.34], ["M9", 140.00, 51.34],
  ["M9", 140.00, 53.34], ["M9", 140.00, 55.34], ["M9", 140.00, 57.34], ["M9", 140.00, 59.34],
  ["M9", 140.00, 123.34], ["M9", 140.00, 125.34], ["M9", 140.00, 127.34], ["M9", 140.00, 129.34],
  ["M9", 140.00, 131.34], ["M9", 140.00, 133.34], ["M9", 140.00, 135.34], ["M9", 140.00, 137.34],
  ["M9", 140.00, 139.34], ["M9", 140.00, 203.34], ["M9", 140.00, 205.34], ["M9", 140.00, 207.34],
  ["M9", 140.00, 209.34], ["M9", 140.00, 211.34], ["M9", 140.00, 213.34], ["M9", 140.00, 215.34],
  ["M9", 140.00, 217.34], ["M9", 140.00, 219.34], ["M9", 220.00, 43.34], ["M9", 220.00, 45.34],
  ["M9", 220.00, 47.34], ["M9", 220.00, 49.34], ["M9", 220.00, 51.34], ["M9", 220.00, 53.34],
  ["M9", 220.00, 55.34], ["M9", 220.00, 57.34], ["M9", 220.00, 59.34], ["M9", 220.00, 123.34],
  ["M9", 220.00, 125.34], ["M9", 220.00, 127.34], ["M9", 220.00, 129.34], ["M9", 220.00, 131.34],
  ["M9", 220.00, 133.34], ["M9", 220.00, 135.34], ["M9", 220.00, 137.34], ["M9", 220.00, 139.34],
  ["M9", 220.00, 203.34], ["M9", 220.00, 205.34], ["M9", 220.00, 207.34], ["M9", 220.00, 209.34],
  ["M9", 220.00, 211.34], ["M9", 220.00, 213.34], ["M9", 220.00, 215.34], ["M9", 220.00, 217.34],
  ["M9", 220.00, 219.34], ["M9", 300.00, 43.34], ["M9", 300.00, 45.34], ["M9", 300.00, 47.34],
  ["M9", 300.00, 49.34], ["M9", 300.00, 51.34], ["M9", 300.00, 53.34], ["M9", 300.00, 55.34],
  ["M9", 300.00, 57.34], ["M9", 300.00, 59.34], ["M9", 300.00, 123.34], ["M9", 300.00, 125.34],
  ["M9", 300.00, 127.34], ["M9", 300.00, 129.34], ["M9", 300.00, 131.34], ["M9", 300.00, 133.34],
  ["M9", 300.00, 135.34], ["M9", 300.00, 137.34], ["M9", 300.00, 139.34], ["M9", 300.00, 203.34],
  ["M9", 300.00, 205.34], ["M9", 300.00, 207.34], ["M9", 300.00, 209.34], ["M9", 300.00, 211.34],
  ["M9", 300.00, 213.34], ["M9", 300.00, 215.34], ["M9", 300.00, 217.34], ["M9", 300.00, 219.34],
  ["M9", 380.00, 43.34], ["M9", 380.00, 45.34], ["M9", 380.00, 47.34], ["M9", 380.00, 49.34],
  ["M9", 380.00, 51.34], ["M9", 380.00, 53.34], ["M9", 380.00, 55.34], ["M9", 380.00, 57.34],
  ["M9", 380.00, 59.34], ["M9", 380.00, 123.34], ["M9", 380.00, 125.34], ["M9", 380.00, 127.34],
  ["M9", 380.00, 129.34], ["M9", 380.00, 131.34], ["M9", 380.00, 133.34], ["M9", 380.00, 135.34],
  ["M9", 380.00, 137.34], ["M9", 380.00, 139.34], ["M9", 380.00, 203.34], ["M9", 380.00, 205.34],
  ["M9", 380.00, 207.34], ["M9", 380.00, 209.34], ["M9", 380.00, 211.34], ["M9", 380.00, 213.34],
  ["M9", 380.00, 215.34], ["M9", 380.00, 217.34], ["M9", 380.00, 219.34], ["M9", 460.00, 43.34],
  ["M9", 460.00, 45.34], ["M9", 460.00, 47.34], ["M9", 460.00, 49.34], ["M9", 460.00, 51.34],
  ["M9", 460.00, 53.34], ["M9", 460.00, 55.34], ["M9", 460.00, 57.34], ["M9", 460.00, 59.34],
  ["M9", 460.00, 123.34], ["M9", 460.00, 125.34], ["M9", 460.00, 127.34], ["M9", 460.00, 129.34],
  ["M9", 460.00, 131.34], ["M9", 460.00, 133.34], ["M9", 460.00, 135.34], ["M9", 460.00, 137.34],
  ["M9", 460.00, 139.34], ["M9", 460.00, 203.34], ["M9", 460.00, 205.34], ["M9", 460.00, 207.34],
  ["M9", 460.00, 209.34], ["M9", 460.00, 211.34], ["M9", 460.00, 213.34], ["M9", 460.00, 215.34],
  ["M9", 460.00, 217.34], ["M9", 460.00, 219.34], ["M9", 540.00, 43.34], ["M9", 540.00, 45.34],
  ["M9", 540.00, 47.34], ["M9", 540.00, 49.34], ["M9", 540.00, 51.34], ["M9", 540.00, 53.34],
  ["M9", 540.00, 55.34], ["M9", 540.00, 57.34], ["M9", 540.00, 59.34], ["M9", 540.00, 123.34],
  ["M9", 540.00, 125.34], ["M9", 540.00, 127.34], ["M9", 540.00, 129.34], ["M9", 540.00, 131.34],
  ["M9", 540.00, 133.34], ["M9", 540.00, 135.34], ["M9", 540.00, 137.34], ["M9", 540.00, 139.34],
  ["M9", 540.00, 203.34], ["M9", 540.00, 205.34], ["M9", 540.00, 207.34], ["M9", 540.00, 209.34],
  ["M9", 540.00, 211.34], ["M9", 540.00, 213.34], ["M9", 540.00, 215.34], ["M9", 540.00, 217.34],
  ["M9", 540.00, 219.34], ["M9", 620.00, 43.34], ["M9", 620.00, 45.34], ["M9", 620.00, 47.34],
  ["M9", 620.00, 49.34], ["M9", 620.00, 51.34], ["M9", 620.00, 53.34], ["M9", 620.00, 55.34],
  ["M9", 620.00, 57.34], ["M9", 620.00, 59.34], ["M9", 620.00, 123.34], ["M9", 620.00, 125.34],
  ["M9", 620.00, 127.34], ["M9", 620.00, 129.34], ["M9", 620.00, 131.34], ["M9", 620.00, 133.34],
  ["M9", 620.00, 135.34], ["M9", 620.00, 137.34], ["M9", 620.00, 139.34], ["M9", 620.00, 203.34],
  ["M9", 620.00, 205.34], ["M9", 620.00, 207.34], ["M9", 620.00, 209.34], ["M9", 620.00, 211.34],
  ["M9", 620.00, 213.34], ["M9", 620.00, 215.34], ["M9", 620.00, 217.34], ["M9", 620.00, 219.34],
  ["M9", 700.00, 43.34], ["M9", 700.00, 45.34], ["M9", 700.00, 47.34], ["M9", 700.00, 49.34],
  ["M9", 700.00, 51.34], ["M9", 700.00, 53.34], ["M9", 700.00, 55.34], ["M9", 700.00, 57.34],
  ["M9", 700.00, 59.34], ["M9", 700.00, 123.34], ["M9", 700.00, 125.34], ["M9", 700.00, 127.34],
  ["M9", 700.00, 129.34], ["M9", 700.00, 131.34], ["M9", 700.00, 133.34], ["M9", 700.00, 135.34],
  ["M9", 700.00, 137.34], ["M9", 700.00, 139.34], ["M9", 700.00, 203.34], ["M9", 700.00, 205.34],
  ["M9", 700.00, 207.34], ["M9", 700.00, 209.34], ["M9", 700.00, 211.34], ["M9", 700.00, 213.34],
  ["M9", 700.00, 215.34], ["M9", 700.00, 217.34], ["M9", 700.00, 219.34], ["M9", 780.00, 43.34],
  ["M9", 780.00, 45.34], ["M9", 780.00, 47.34], ["M9", 780.00, 49.34], ["M9", 780.00, 51.34],
  ["M9", 780.00, 53.34], ["M9", 780.00, 55.34], ["M9", 780.00, 57.34], ["M9", 780.00, 59.34],
  ["M9", 780.00, 123.34], ["M9", 780.00, 125.34], ["M9", 780.00, 127.34], ["M9", 780.00, 129.34],
  ["M9", 780.00, 131.34], ["M9", 780.00, 133.34], ["M9", 780.00, 135.34], ["M9", 780.00, 137.34],
  ["M9", 780.00, 139.34], ["M9", 780.00, 203.34], ["M9", 780.00, 205.34], ["M9", 780.00, 207.34],
  ["M9", 780.00, 209.34], ["M9", 780.00, 211.34], ["M9", 780.00, 213.34], ["M9", 780.00, 215.34],
  ["M9", 780.00, 217.34], ["M9", 780.00, 219.34], ["M9", 860.00, 43.34], ["M9", 860.00, 45.34],
  ["M9", 860.00, 47.34], ["M9", 860.00, 49.34], ["M9", 860.00, 51.34], ["M9", 860.00, 53.34],
  ["M9", 860.00, 55.34], ["M9", 860.00, 57.34], ["M9", 860.00, 59.34], ["M9", 860.00, 123.34],
  ["M9", 860.00, 125.34], ["M9", 860.00, 127.34], ["M9", 860.00, 129.34], ["M9", 860.00, 131.34],
  ["M9", 860.00, 133.34], ["M9", 860.00, 135.34], ["M9", 860.00, 137.34], ["M9", 860.00, 139.34],
  ["M9", 860.00, 203.34], ["M9", 860.00, 205.34], ["M9", 860.00, 207.34], ["M9", 860.00, 209.34],
  ["M9", 860.00, 211.34], ["M9", 860.00, 213.34], ["M9", 860.00, 215.34], ["M9", 860.00, 217.34],
  ["M9", 860.00, 219.34], ["M9", 940.00, 43.34], ["M9", 940.00, 45.34], ["M9", 940.00, 47.34],
  ["M9", 940.00, 49.34], ["M9", 940.00, 51.34], ["M9", 940.00, 53.34], ["M9", 940.00, 55.34],
  ["M9", 940.00, 57.34], ["M9", 940.00, 59.34], ["M9", 940.00, 123.34], ["M9", 940.00, 125.34],
  ["M9", 940.00, 127.34], ["M9", 940.00, 129.34], ["M9", 940.00, 131.34], ["M9", 940.00, 133.34],
  ["M9", 940.00, 135.34], ["M9", 940.00, 137.34], ["M9", 940.00, 139.34], ["M9", 940.00, 203.34],
  ["M9", 940.00, 205.34], ["M9", 940.00, 207.34], ["M9", 940.00, 209.34], ["M9", 940.00, 211.34],
  ["M9", 940.00, 213.34], ["M9", 940.00, 215.34], ["M9", 940.00, 217.34], ["M9", 940.00, 219.34]
]
sources.VSS = [
  ["M9", 20.00, 83.34], ["M9", 20.00, 85.34], ["M9", 20.00, 87.34], ["M9", 20.00, 89.34],
  ["M9", 20.00, 91.34], ["M9", 20.00, 93.34], ["M9", 20.00, 95.34], ["M9", 20.00, 97.34],
  ["M9", 20.00, 99.34], ["M9", 20.00, 163.34], ["M9", 20.00, 165.34], ["M9", 20.00, 167.34],
  ["M9", 20.00, 169.34], ["M9", 20.00, 171.34], ["M9", 20.00, 173.34], ["M9", 20.00, 175.34],
  ["M9", 20.00, 177.34], ["M9", 20.00, 179.34], ["M9", 20.00, 243.34], ["M9", 20.00, 245.34],
  ["M9", 20.00, 247.34], ["M9", 20.00, 249.34], ["M9", 20.00, 251.34], ["M9", 20.00, 253.34],
  ["M9", 20.00, 255.34], ["M9", 20.00, 257.34], ["M9", 20.00, 259.34], ["M9", 100.00, 83.34],
  ["M9", 100.00, 85.34], ["M9", 100.00, 87.34], ["M9", 100.00, 89.34], ["M9", 100.00, 91.34],
  ["M9", 100.00, 93.34], ["M9", 100.00, 95.34], ["M9", 100.00, 97.34], ["M9", 100.00, 99.34],
  ["M9", 100.00, 163.34], ["M9", 100.00, 165.34], ["M9", 100.00, 167.34], ["M9", 100.00, 169.34],
  ["M9", 100.00, 171.34], ["M9", 100.00, 173.34], ["M9", 100.00, 175.34], ["M9", 100.00, 177.34],
  ["M9", 100.00, 179.34], ["M9", 100.00, 243.34], ["M9", 100.00, 245.34], ["M9", 100.00, 247.34],
  ["M9", 100.00, 249.34], ["M9", 100.00, 251.34], ["M9", 100.00, 253.34], ["M9", 100.00, 255.34],
  ["M9", 100.00, 257.34], ["M9", 100.00, 259.34], ["M9", 180.00, 83.34], ["M9", 180.00, 85.34],
  ["M9", 180.00, 87.34], ["M9", 180.00, 89.34], ["M9", 180.00, 91.34], ["M9", 180.00, 93.34],
  ["M9", 180.00, 95.34], ["M9", 180.00, 97.34], ["M9", 180.00, 99.34], ["M9", 180.00, 163.34],
  ["M9", 180.00, 165.34], ["M9", 180.00, 167.34], ["M9", 180.00, 169.34], ["M9", 180.00, 171.34],
  ["M9", 180.00, 173.34], ["M9", 180.00, 175.34], ["M9", 180.00, 177.34], ["M9", 180.00, 179.34],
  ["M9", 180.00, 243.34], ["M9", 180.00, 245.34], ["M9", 180.00, 247.34], ["M9", 180.00, 249.34],
  ["M9", 180.00, 251.34], ["M9", 180.00, 253.34], ["M9", 180.00, 255.34], ["M9", 180.00, 257.34],
  ["M9", 180.00, 259.34], ["M9", 260.00, 83.34], ["M9", 260.00, 85.34], ["M9", 260.00, 87.34],
  ["M9", 260.00, 89.34], ["M9", 260.00, 91.34], ["M9", 260.00, 93.34], ["M9", 260.00, 95.34],
  ["M9", 260.00, 97.34], ["M9", 260.00, 99.34], ["M9", 260.00, 163.34], ["M9", 260.00, 165.34],
  ["M9", 260.00, 167.34], ["M9", 260.00, 169.34], ["M9", 260.00, 171.34], ["M9", 260.00, 173.34],
  ["M9", 260.00, 175.34], ["M9", 260.00, 177.34], ["M9", 260.00, 179.34], ["M9", 260.00, 243.34],
  ["M9", 260.00, 245.34], ["M9", 260.00, 247.34], ["M9", 260.00, 249.34], ["M9", 260.00, 251.34],
  ["M9", 260.00, 253.34], ["M9", 260.00, 255.34], ["M9", 260.00, 257.34], ["M9", 260.00, 259.34],
  ["M9", 340.00, 83.34], ["M9", 340.00, 85.34], ["M9", 340.00, 87.34], ["M9", 340.00, 89.34],
  ["M9", 340.00, 91.34], ["M9", 340.00, 93.34], ["M9", 340.00, 95.34], ["M9", 340.00, 97.34],
  ["M9", 340.00, 99.34], ["M9", 340.00, 163.34], ["M9", 340.00, 165.34], ["M9", 340.00, 167.34],
  ["M9", 340.00, 169.34], ["M9", 340.00, 171.34], ["M9", 340.00, 173.34], ["M9", 340.00, 175.34],
  ["M9", 340.00, 177.34], ["M9", 340.00, 179.34], ["M9", 340.00, 243.34], ["M9", 340.00, 245.34],
  ["M9", 340.00, 247.34], ["M9", 340.00, 249.34], ["M9", 340.00, 251.34], ["M9", 340.00, 253.34],
  ["M9", 340.00, 255.34], ["M9", 340.00, 257.34], ["M9", 340.00, 259.34], ["M9", 420.00, 83.34],
  ["M9", 420.00, 85.34], ["M9", 420.00, 87.34], ["M9", 420.00, 89.34], ["M9", 420.00, 91.34],
  ["M9", 420.00, 93.34], ["M9", 420.00, 95.34], ["M9", 420.00, 97.34], ["M9", 420.00, 99.34],
  ["M9", 420.00, 163.34], ["M9", 420.00, 165.34], ["M9", 420.00, 167.34], ["M9", 420.00, 169.34],
  ["M9", 420.00, 171.34], ["M9", 420.00, 173.34], ["M9", 420.00, 175.34], ["M9", 420.00, 177.34],
  ["M9", 420.00, 179.34], ["M9", 420.00, 243.34], ["M9", 420.00, 245.34], ["M9", 420.00, 247.34],
  ["M9", 420.00, 249.34], ["M9", 420.00, 251.34], ["M9", 420.00, 253.34], ["M9", 420.00, 255.34],
  ["M9", 420.00, 257.34], ["M9", 420.00, 259.34], ["M9", 500.00, 83.34], ["M9", 500.00, 85.34],
  ["M9", 500.00, 87.34], ["M9", 500.00, 89.34], ["M9", 500.00, 91.34], ["M9", 500.00, 93.34],
  ["M9", 500.00, 95.34], ["M9", 500.00, 97.34], ["M9", 500.00, 99.34], ["M9", 500.00, 163.34],
  ["M9", 500.00, 165.34], ["M9", 500.00, 167.34], ["M9", 500.00, 169.34], ["M9", 500.00, 171.34],
  ["M9", 500.00, 173.34], ["M9", 500.00, 175.34], ["M9", 500.00, 177.34], ["M9", 500.00, 179.34],
  ["M9", 500.00, 243.34], ["M9", 500.00, 245.34], ["M9", 500.00, 247.34], ["M9", 500.00, 249.34],
  ["M9", 500.00, 251.34], ["M9", 500.00, 253.34], ["M9", 500.00, 255.34], ["M9", 500.00, 257.34],
  ["M9", 500.00, 259.34], ["M9", 580.00, 83.34], ["M9", 580.00, 85.34], ["M9", 580.00, 87.34],
  ["M9", 580.00, 89.34], ["M9", 580.00, 91.34], ["M9", 580.00, 93.34], ["M9", 580.00, 95.34],
  ["M9", 580.00, 97.34], ["M9", 580.00, 99.34], ["M9", 580.00, 163.34], ["M9", 580.00, 165.34],
  ["M9", 580.00, 167.34], ["M9", 580.00, 169.34], ["M9", 580.00, 171.34], ["M9", 580.00, 173.34],
  ["M9", 580.00, 175.34], ["M9", 580.00, 177.34], ["M9", 580.00, 179.34], ["M9", 580.00, 243.34],
  ["M9", 580.00, 245.34], ["M9", 580.00, 247.34], ["M9", 580.00, 249.34], ["M9", 580.00, 251.34],
  ["M9", 580.00, 253.34], ["M9", 580.00, 255.34], ["M9", 580.00, 257.34], ["M9", 580.00, 259.34],
  ["M9", 660.00, 83.34], ["M9", 660.00, 85.34], ["M9", 660.00, 87.34], ["M9", 660.00, 89.34],
  ["M9", 660.00, 91.34], ["M9", 660.00, 93.34], ["M9", 660.00, 95.34], ["M9", 660.00, 97.34],
  ["M9", 660.00, 99.34], ["M9", 660.00, 163.34], ["M9", 660.00, 165.34], ["M9", 660.00, 167.34],
  ["M9", 660.00, 169.34], ["M9", 660.00, 171.34], ["M9", 660.00, 173.34], ["M9", 660.00, 175.34],
  ["M9", 660.00, 177.34], ["M9", 660.00, 179.34], ["M9", 660.00, 243.34], ["M9", 660.00, 245.34],
  ["M9", 660.00, 247.34], ["M9", 660.00, 249.34], ["M9", 660.00, 251.34], ["M9", 660.00, 253.34],
  ["M9", 660.00, 255.34], ["M9", 660.00, 257.34], ["M9", 660.00, 259.34], ["M9", 740.00, 83.34],
  ["M9", 740.00, 85.34], ["M9", 740.00, 87.34], ["M9", 740.00, 89.34], ["M9", 740.00, 91.34],
  ["M9", 740.00, 93.34], ["M9", 740.00, 95.34], ["M9", 740.00, 97.34], ["M9", 740.00, 99.34],
  ["M9", 740.00, 163.34], ["M9", 740.00, 165.34], ["M9", 740.00, 167.34], ["M9", 740.00, 169.34],
  ["M9", 740.00, 171.34], ["M9", 740.00, 173.34], ["M9", 740.00, 175.34], ["M9", 740.00, 177.34],
  ["M9", 740.00, 179.34], ["M9", 740.00, 243.34], ["M9", 740.00, 245.34], ["M9", 740.00, 247.34],
  ["M9", 740.00, 249.34], ["M9", 740.00, 251.34], ["M9", 740.00, 253.34], ["M9", 740.00, 255.34],
  ["M9", 740.00, 257.34], ["M9", 740.00, 259.34], ["M9", 820.00, 83.34], ["M9", 820.00, 85.34],
  ["M9", 820.00, 87.34], ["M9", 820.00, 89.34], ["M9", 820.00, 91.34], ["M9", 820.00, 93.34],
  ["M9", 820.00, 95.34], ["M9", 820.00, 97.34], ["M9", 820.00, 99.34], ["M9", 820.00, 163.34],
  ["M9", 820.00, 165.34], ["M9", 820.00, 167.34], ["M9", 820.00, 169.34], ["M9", 820.00, 171.34],
  ["M9", 820.00, 173.34], ["M9", 820.00, 175.34], ["M9", 820.00, 177.34], ["M9", 820.00, 179.34],
  ["M9", 820.00, 243.34], ["M9", 820.00, 245.34], ["M9", 820.00, 247.34], ["M9", 820.00, 249.34],
  ["M9", 820.00, 251.34], ["M9", 820.00, 253.34], ["M9", 820.00, 255.34], ["M9", 820.00, 257.34],
  ["M9", 820.00, 259.34], ["M9", 900.00, 83.34], ["M9", 900.00, 85.34], ["M9", 900.00, 87.34],
  ["M9", 900.00, 89.34], ["M9", 900.00, 91.34], ["M9", 900.00, 93.34], ["M9", 900.00, 95.34],
  ["M9", 900.00, 97.34], ["M9", 900.00, 99.34], ["M9", 900.00, 163.34], ["M9", 900.00, 165.34],
  ["M9", 900.00, 167.34], ["M9", 900.00, 169.34], ["M9", 900.00, 171.34], ["M9", 900.00, 173.34],
  ["M9", 900.00, 175.34], ["M9", 900.00, 177.34], ["M9", 900.00, 179.34], ["M9", 900.00, 243.34],
  ["M9", 900.00, 245.34], ["M9", 900.00, 247.34], ["M9", 900.00, 249.34], ["M9", 900.00, 251.34],
  ["M9", 900.00, 253.34], ["M9", 900.00, 255.34], ["M9", 900.00, 257.34], ["M9", 900.00, 259.34]
]

# The partition is hardened once and placed eight times. Its mutants are drawn
# and judged by its own bench at its own level; the top's draw is kept to the
# top's own logic.

[[mutants.keep]]
module = "me_part"
reason = "inside the hardened partition, whose own bench judges its mutants"

# resets, asserted asynchronously and released by each domain's synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.first_stage"]
reason = "the core reset input is asynchronous; its synchronizer releases the core domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axil_aresetn"]
to = ["u_reset_ctrl.u_register_hold_sync.first_stage", "u_reset_ctrl.u_register_sync.first_stage"]
reason = "the register reset input is asynchronous; its synchronizers release the register domain and the divider hold"

# lockup latches of the top's scan chains
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches ahead of each partition's scan chains and behind the last partition hold shift data for half a cycle where a chain passes between clock branches"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every register access completes, so both responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wstrb[1]"]
reason = "byte 1 of every writable register is reserved, so its data and strobe are not read"

[[allow]]
what = "unread_input"
names = ["rc_data[18]", "rc_data[19]", "rc_data[20]", "rc_data[21]", "rc_data[22]", "rc_data[23]", "rc_data[24]", "rc_data[25]"]
reason = "bits 25 to 18 of a rate-control word are unused in every message kind and are not read"
