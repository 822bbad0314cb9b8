include = "signoff/hre.limits.toml"
design = "designs/hre.json"

[[mode]]
name = "func"
sdc = ["constraints/hre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre.sdc"]

[files]
synth = "build/flow/hre/synth.v"
odb = "build/flow/hre/final.odb"
gds = "build/flow/hre/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Slice views
# The abstract is the placed slice's, which the top was laid out with. The routed slice's own abstract
# differs from it only in how far the bloated obstructions reach inside the outline. Timing comes from
# the routed slice.
[[macro]]
name = "hre_slice"
lef = "build/flow/hre_slice/hre_slice.lef"
gds = "build/flow/hre_slice/final.gds"
lib = { slow = "build/flow/hre_slice/abstract/hre_slice_SS.lib", typical = "build/flow/hre_slice/abstract/hre_slice_TT.lib", fast = "build/flow/hre_slice/abstract/hre_slice_FF.lib" }

# Bumps
# The bumps stand in rows 21.6 um apart, alternately VDD and VSS, each on every second M9 strap of its
# net, so that bumps of one net are 43.2 um apart both ways. A bump's 16 um pad lands on the strap under
# its centre, which takes current at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 8.064, 5.88], ["M9", 8.064, 11.88], ["M9", 8.064, 17.88],
  ["M9", 51.264, 5.88], ["M9", 51.264, 11.88], ["M9", 51.264, 17.88],
  ["M9", 94.464, 5.88], ["M9", 94.464, 11.88], ["M9", 94.464, 17.88],
  ["M9", 137.664, 5.88], ["M9", 137.664, 11.88], ["M9", 137.664, 17.88],
  ["M9", 180.864, 5.88], ["M9", 180.864, 11.88], ["M9", 180.864, 17.88],
  ["M9", 224.064, 5.88], ["M9", 224.064, 11.88], ["M9", 224.064, 17.88],
  ["M9", 267.264, 5.88], ["M9", 267.264, 11.88], ["M9", 267.264, 17.88],
  ["M9", 310.464, 5.88], ["M9", 310.464, 11.88], ["M9", 310.464, 17.88],
  ["M9", 8.064, 49.08], ["M9", 8.064, 55.08], ["M9", 8.064, 61.08],
  ["M9", 51.264, 49.08], ["M9", 51.264, 55.08], ["M9", 51.264, 61.08],
  ["M9", 94.464, 49.08], ["M9", 94.464, 55.08], ["M9", 94.464, 61.08],
  ["M9", 137.664, 49.08], ["M9", 137.664, 55.08], ["M9", 137.664, 61.08],
  ["M9", 180.864, 49.08], ["M9", 180.864, 55.08], ["M9", 180.864, 61.08],
  ["M9", 224.064, 49.08], ["M9", 224.064, 55.08], ["M9", 224.064, 61.08],
  ["M9", 267.264, 49.08], ["M9", 267.264, 55.08], ["M9", 267.264, 61.08],
  ["M9", 310.464, 49.08], ["M9", 310.464, 55.08], ["M9", 310.464, 61.08],
  ["M9", 8.064, 92.28], ["M9", 8.064, 98.28], ["M9", 8.064, 104.28],
  ["M9", 51.264, 92.28], ["M9", 51.264, 98.28], ["M9", 51.264, 104.28],
  ["M9", 94.464, 92.28], ["M9", 94.464, 98.28], ["M9", 94.464, 104.28],
  ["M9", 137.664, 92.28], ["M9", 137.664, 98.28], ["M9", 137.664, 104.28],
  ["M9", 180.864, 92.28], ["M9", 180.864, 98.28], ["M9", 180.864, 104.28],
  ["M9", 224.064, 92.28], ["M9", 224.064, 98.28], ["M9", 224.064, 104.28],
  ["M9", 267.264, 92.28], ["M9", 267.264, 98.28], ["M9", 267.264, 104.28],
  ["M9", 310.464, 92.28], ["M9", 310.464, 98.28], ["M9", 310.464, 104.28],
  ["M9", 8.064, 135.48], ["M9", 8.064, 141.48], ["M9", 8.064, 147.48],
  ["M9", 51.264, 135.48], ["M9", 51.264, 141.48], ["M9", 51.264, 147.48],
  ["M9", 94.464, 135.48], ["M9", 94.464, 141.48], ["M9", 94.464, 147.48],
  ["M9", 137.664, 135.48], ["M9", 137.664, 141.48], ["M9", 137.664, 147.48],
  ["M9", 180.864, 135.48], ["M9", 180.864, 141.48], ["M9", 180.864, 147.48],
  ["M9", 224.064, 135.48], ["M9", 224.064, 141.48], ["M9", 224.064, 147.48],
  ["M9", 267.264, 135.48], ["M9", 267.264, 141.48], ["M9", 267.264, 147.48],
  ["M9", 310.464, 135.48], ["M9", 310.464, 141.48], ["M9", 310.464, 147.48],
  ["M9", 8.064, 178.68], ["M9", 8.064, 184.68], ["M9", 8.064, 190.68],
  ["M9", 51.264, 178.68], ["M9", 51.264, 184.68], ["M9", 51.264, 190.68],
  ["M9", 94.464, 178.68], ["M9", 94.464, 184.68], ["M9", 94.464, 190.68],
  ["M9", 137.664, 178.68], ["M9", 137.664, 184.68], ["M9", 137.664, 190.68],
  ["M9", 180.864, 178.68], ["M9", 180.864, 184.68], ["M9", 180.864, 190.68],
  ["M9", 224.064, 178.68], ["M9", 224.064, 184.68], ["M9", 224.064, 190.68],
  ["M9", 267.264, 178.68], ["M9", 267.264, 184.68], ["M9", 267.264, 190.68],
  ["M9", 310.464, 178.68], ["M9", 310.464, 184.68], ["M9", 310.464, 190.68],
  ["M9", 8.064, 221.88], ["M9", 8.064, 227.88], ["M9", 8.064, 233.88],
  ["M9", 51.264, 221.88], ["M9", 51.264, 227.88], ["M9", 51.264, 233.88],
  ["M9", 94.464, 221.88], ["M9", 94.464, 227.88], ["M9", 94.464, 233.88],
  ["M9", 137.664, 221.88], ["M9", 137.664, 227.88], ["M9", 137.664, 233.88],
  ["M9", 180.864, 221.88], ["M9", 180.864, 227.88], ["M9", 180.864, 233.88],
  ["M9", 224.064, 221.88], ["M9", 224.064, 227.88], ["M9", 224.064, 233.88],
  ["M9", 267.264, 221.88], ["M9", 267.264, 227.88], ["M9", 267.264, 233.88],
  ["M9", 310.464, 221.88], ["M9", 310.464, 227.88], ["M9", 310.464, 233.88],
  ["M9", 8.064, 265.08], ["M9", 8.064, 271.08], ["M9", 8.064, 277.08],
  ["M9", 51.264, 265.08], ["M9", 51.264, 271.08], ["M9", 51.264, 277.08],
  ["M9", 94.464, 265.08], ["M9", 94.464, 271.08], ["M9", 94.464, 277.08],
  ["M9", 137.664, 265.08], ["M9", 137.664, 271.08], ["M9", 137.664, 277.08],
  ["M9", 180.864, 265.08], ["M9", 180.864, 271.08], ["M9", 180.864, 277.08],
  ["M9", 224.064, 265.08], ["M9", 224.064, 271.08], ["M9", 224.064, 277.08],
  ["M9", 267.264, 265.08], ["M9", 267.264, 271.08], ["M9", 267.264, 277.08],
  ["M9", 310.464, 265.08], ["M9", 310.464, 271.08], ["M9", 310.464, 277.08],
  ["M9", 8.064, 308.28], ["M9", 8.064, 314.28], ["M9", 8.064, 320.28],
  ["M9", 51.264, 308.28], ["M9", 51.264, 314.28], ["M9", 51.264, 320.28],
  ["M9", 94.464, 308.28], ["M9", 94.464, 314.28], ["M9", 94.464, 320.28],
  ["M9", 137.664, 308.28], ["M9", 137.664, 314.28], ["M9", 137.664, 320.28],
  ["M9", 180.864, 308.28], ["M9", 180.864, 314.28], ["M9", 180.864, 320.28],
  ["M9", 224.064, 308.28], ["M9", 224.064, 314.28], ["M9", 224.064, 320.28],
  ["M9", 267.264, 308.28], ["M9", 267.264, 314.28], ["M9", 267.264, 320.28],
  ["M9", 310.464, 308.28], ["M9", 310.464, 314.28], ["M9", 310.464, 320.28],
  ["M9", 8.064, 351.48], ["M9", 8.064, 357.48], ["M9", 8.064, 363.48],
  ["M9", 51.264, 351.48], ["M9", 51.264, 357.48], ["M9", 51.264, 363.48],
  ["M9", 94.464, 351.48], ["M9", 94.464, 357.48], ["M9", 94.464, 363.48],
  ["M9", 137.664, 351.48], ["M9", 137.664, 357.48], ["M9", 137.664, 363.48],
  ["M9", 180.864, 351.48], ["M9", 180.864, 357.48], ["M9", 180.864, 363.48],
  ["M9", 224.064, 351.48], ["M9", 224.064, 357.48], ["M9", 224.064, 363.48],
  ["M9", 267.264, 351.48], ["M9", 267.264, 357.48], ["M9", 267.264, 363.48],
  ["M9", 310.464, 351.48], ["M9", 310.464, 357.48], ["M9", 310.464, 363.48],
  ["M9", 8.064, 394.68], ["M9", 8.064, 400.68], ["M9", 8.064, 406.68],
  ["M9", 51.264, 394.68], ["M9", 51.264, 400.68], ["M9", 51.264, 406.68],
  ["M9", 94.464, 394.68], ["M9", 94.464, 400.68], ["M9", 94.464, 406.68],
  ["M9", 137.664, 394.68], ["M9", 137.664, 400.68], ["M9", 137.664, 406.68],
  ["M9", 180.864, 394.68], ["M9", 180.864, 400.68], ["M9", 180.864, 406.68],
  ["M9", 224.064, 394.68], ["M9", 224.064, 400.68], ["M9", 224.064, 406.68],
  ["M9", 267.264, 394.68], ["M9", 267.264, 400.68], ["M9", 267.264, 406.68],
  ["M9", 310.464, 394.68], ["M9", 310.464, 400.68], ["M9", 310.464, 406.68],
]
sources.VSS = [
  ["M9", 26.464, 27.48], ["M9", 26.464, 33.48], ["M9", 26.464, 39.48],
  ["M9", 69.664, 27.48], ["M9", 69.664, 33.48], ["M9", 69.664, 39.48],
  ["M9", 112.864, 27.48], ["M9", 112.864, 33.48], ["M9", 112.864, 39.48],
  ["M9", 156.064, 27.48], ["M9", 156.064, 33.48], ["M9", 156.064, 39.48],
  ["M9", 199.264, 27.48], ["M9", 199.264, 33.48], ["M9", 199.264, 39.48],
  ["M9", 242.464, 27.48], ["M9", 242.464, 33.48], ["M9", 242.464, 39.48],
  ["M9", 285.664, 27.48], ["M9", 285.664, 33.48], ["M9", 285.664, 39.48],
  ["M9", 328.864, 27.48], ["M9", 328.864, 33.48], ["M9", 328.864, 39.48],
  ["M9", 26.464, 70.68], ["M9", 26.464, 76.68], ["M9", 26.464, 82.68],
  ["M9", 69.664, 70.68], ["M9", 69.664, 76.68], ["M9", 69.664, 82.68],
  ["M9", 112.864, 70.68], ["M9", 112.864, 76.68], ["M9", 112.864, 82.68],
  ["M9", 156.064, 70.68], ["M9", 156.064, 76.68], ["M9", 156.064, 82.68],
  ["M9", 199.264, 70.68], ["M9", 199.264, 76.68], ["M9", 199.264, 82.68],
  ["M9", 242.464, 70.68], ["M9", 242.464, 76.68], ["M9", 242.464, 82.68],
  ["M9", 285.664, 70.68], ["M9", 285.664, 76.68], ["M9", 285.664, 82.68],
  ["M9", 328.864, 70.68], ["M9", 328.864, 76.68], ["M9", 328.864, 82.68],
  ["M9", 26.464, 113.88], ["M9", 26.464, 119.88], ["M9", 26.464, 125.88],
  ["M9", 69.664, 113.88], ["M9", 69.664, 119.88], ["M9", 69.664, 125.88],
  ["M9", 112.864, 113.88], ["M9", 112.864, 119.88], ["M9", 112.864, 125.88],
  ["M9", 156.064, 113.88], ["M9", 156.064, 119.88], ["M9", 156.064, 125.88],
  ["M9", 199.264, 113.88], ["M9", 199.264, 119.88], ["M9", 199.264, 125.88],
  ["M9", 242.464, 113.88], ["M9", 242.464, 119.88], ["M9", 242.464, 125.88],
  ["M9", 285.664, 113.88], ["M9", 285.664, 119.88], ["M9", 285.664, 125.88],
  ["M9", 328.864, 113.88], ["M9", 328.864, 119.88], ["M9", 328.864, 125.88],
  ["M9", 26.464, 157.08], ["M9", 26.464, 163.08], ["M9", 26.464, 169.08],
  ["M9", 69.664, 157.08], ["M9", 69.664, 163.08], ["M9", 69.664, 169.08],
  ["M9", 112.864, 157.08], ["M9", 112.864, 163.08], ["M9", 112.864, 169.08],
  ["M9", 156.064, 157.08], ["M9", 156.064, 163.08], ["M9", 156.064, 169.08],
  ["M9", 199.264, 157.08], ["M9", 199.264, 163.08], ["M9", 199.264, 169.08],
  ["M9", 242.464, 157.08], ["M9", 242.464, 163.08], ["M9", 242.464, 169.08],
  ["M9", 285.664, 157.08], ["M9", 285.664, 163.08], ["M9", 285.664, 169.08],
  ["M9", 328.864, 157.08], ["M9", 328.864, 163.08], ["M9", 328.864, 169.08],
  ["M9", 26.464, 200.28], ["M9", 26.464, 206.28], ["M9", 26.464, 212.28],
  ["M9", 69.664, 200.28], ["M9", 69.664, 206.28], ["M9", 69.664, 212.28],
  ["M9", 112.864, 200.28], ["M9", 112.864, 206.28], ["M9", 112.864, 212.28],
  ["M9", 156.064, 200.28], ["M9", 156.064, 206.28], ["M9", 156.064, 212.28],
  ["M9", 199.264, 200.28], ["M9", 199.264, 206.28], ["M9", 199.264, 212.28],
  ["M9", 242.464, 200.28], ["M9", 242.464, 206.28], ["M9", 242.464, 212.28],
  ["M9", 285.664, 200.28], ["M9", 285.664, 206.28], ["M9", 285.664, 212.28],
  ["M9", 328.864, 200.28], ["M9", 328.864, 206.28], ["M9", 328.864, 212.28],
  ["M9", 26.464, 243.48], ["M9", 26.464, 249.48], ["M9", 26.464, 255.48],
  ["M9", 69.664, 243.48], ["M9", 69.664, 249.48], ["M9", 69.664, 255.48],
  ["M9", 112.864, 243.48], ["M9", 112.864, 249.48], ["M9", 112.864, 255.48],
  ["M9", 156.064, 243.48], ["M9", 156.064, 249.48], ["M9", 156.064, 255.48],
  ["M9", 199.264, 243.48], ["M9", 199.264, 249.48], ["M9", 199.264, 255.48],
  ["M9", 242.464, 243.48], ["M9", 242.464, 249.48], ["M9", 242.464, 255.48],
  ["M9", 285.664, 243.48], ["M9", 285.664, 249.48], ["M9", 285.664, 255.48],
  ["M9", 328.864, 243.48], ["M9", 328.864, 249.48], ["M9", 328.864, 255.48],
  ["M9", 26.464, 286.68], ["M9", 26.464, 292.68], ["M9", 26.464, 298.68],
  ["M9", 69.664, 286.68], ["M9", 69.664, 292.68], ["M9", 69.664, 298.68],
  ["M9", 112.864, 286.68], ["M9", 112.864, 292.68], ["M9", 112.864, 298.68],
  ["M9", 156.064, 286.68], ["M9", 156.064, 292.68], ["M9", 156.064, 298.68],
  ["M9", 199.264, 286.68], ["M9", 199.264, 292.68], ["M9", 199.264, 298.68],
  ["M9", 242.464, 286.68], ["M9", 242.464, 292.68], ["M9", 242.464, 298.68],
  ["M9", 285.664, 286.68], ["M9", 285.664, 292.68], ["M9", 285.664, 298.68],
  ["M9", 328.864, 286.68], ["M9", 328.864, 292.68], ["M9", 328.864, 298.68],
  ["M9", 26.464, 329.88], ["M9", 26.464, 335.88], ["M9", 26.464, 341.88],
  ["M9", 69.664, 329.88], ["M9", 69.664, 335.88], ["M9", 69.664, 341.88],
  ["M9", 112.864, 329.88], ["M9", 112.864, 335.88], ["M9", 112.864, 341.88],
  ["M9", 156.064, 329.88], ["M9", 156.064, 335.88], ["M9", 156.064, 341.88],
  ["M9", 199.264, 329.88], ["M9", 199.264, 335.88], ["M9", 199.264, 341.88],
  ["M9", 242.464, 329.88], ["M9", 242.464, 335.88], ["M9", 242.464, 341.88],
  ["M9", 285.664, 329.88], ["M9", 285.664, 335.88], ["M9", 285.664, 341.88],
  ["M9", 328.864, 329.88], ["M9", 328.864, 335.88], ["M9", 328.864, 341.88],
  ["M9", 26.464, 373.08], ["M9", 26.464, 379.08], ["M9", 26.464, 385.08],
  ["M9", 69.664, 373.08], ["M9", 69.664, 379.08], ["M9", 69.664, 385.08],
  ["M9", 112.864, 373.08], ["M9", 112.864, 379.08], ["M9", 112.864, 385.08],
  ["M9", 156.064, 373.08], ["M9", 156.064, 379.08], ["M9", 156.064, 385.08],
  ["M9", 199.264, 373.08], ["M9", 199.264, 379.08], ["M9", 199.264, 385.08],
  ["M9", 242.464, 373.08], ["M9", 242.464, 379.08], ["M9", 242.464, 385.08],
  ["M9", 285.664, 373.08], ["M9", 285.664, 379.08], ["M9", 285.664, 385.08],
  ["M9", 328.864, 373.08], ["M9", 328.864, 379.08], ["M9", 328.864, 385.08],
  ["M9", 26.464, 416.28], ["M9", 26.464, 422.28], ["M9", 26.464, 428.28],
  ["M9", 69.664, 416.28], ["M9", 69.664, 422.28], ["M9", 69.664, 428.28],
  ["M9", 112.864, 416.28], ["M9", 112.864, 422.28], ["M9", 112.864, 428.28],
  ["M9", 156.064, 416.28], ["M9", 156.064, 422.28], ["M9", 156.064, 428.28],
  ["M9", 199.264, 416.28], ["M9", 199.264, 422.28], ["M9", 199.264, 428.28],
  ["M9", 242.464, 416.28], ["M9", 242.464, 422.28], ["M9", 242.464, 428.28],
  ["M9", 285.664, 416.28], ["M9", 285.664, 422.28], ["M9", 285.664, 428.28],
  ["M9", 328.864, 416.28], ["M9", 328.864, 422.28], ["M9", 328.864, 428.28],
]
