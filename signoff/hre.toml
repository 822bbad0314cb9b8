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
# Abstract and timing models of the routed slice, which the top is laid out and timed with.
[[macro]]
name = "hre_slice"
lef = "build/flow/hre_slice/abstract/hre_slice.lef"
gds = "build/flow/hre_slice/final.gds"
lib = { slow = "build/flow/hre_slice/abstract/hre_slice_SS.lib", typical = "build/flow/hre_slice/abstract/hre_slice_TT.lib", fast = "build/flow/hre_slice/abstract/hre_slice_FF.lib" }

# Bumps
# The bumps stand in rows 21.6 um apart, alternately VDD and VSS, one on every M9 strap of the row's net,
# so that bumps of one net are 21.6 um apart along a row and 43.2 um apart across rows. A bump's 16 um
# pad lands on the strap under its centre, which takes current at five points 3 um apart.
[power]
sources.VDD = [
  ["M9", 8.064, 5.88], ["M9", 8.064, 8.88], ["M9", 8.064, 11.88], ["M9", 8.064, 14.88], ["M9", 8.064, 17.88],
  ["M9", 29.664, 5.88], ["M9", 29.664, 8.88], ["M9", 29.664, 11.88], ["M9", 29.664, 14.88], ["M9", 29.664, 17.88],
  ["M9", 51.264, 5.88], ["M9", 51.264, 8.88], ["M9", 51.264, 11.88], ["M9", 51.264, 14.88], ["M9", 51.264, 17.88],
  ["M9", 72.864, 5.88], ["M9", 72.864, 8.88], ["M9", 72.864, 11.88], ["M9", 72.864, 14.88], ["M9", 72.864, 17.88],
  ["M9", 94.464, 5.88], ["M9", 94.464, 8.88], ["M9", 94.464, 11.88], ["M9", 94.464, 14.88], ["M9", 94.464, 17.88],
  ["M9", 116.064, 5.88], ["M9", 116.064, 8.88], ["M9", 116.064, 11.88], ["M9", 116.064, 14.88], ["M9", 116.064, 17.88],
  ["M9", 137.664, 5.88], ["M9", 137.664, 8.88], ["M9", 137.664, 11.88], ["M9", 137.664, 14.88], ["M9", 137.664, 17.88],
  ["M9", 159.264, 5.88], ["M9", 159.264, 8.88], ["M9", 159.264, 11.88], ["M9", 159.264, 14.88], ["M9", 159.264, 17.88],
  ["M9", 180.864, 5.88], ["M9", 180.864, 8.88], ["M9", 180.864, 11.88], ["M9", 180.864, 14.88], ["M9", 180.864, 17.88],
  ["M9", 202.464, 5.88], ["M9", 202.464, 8.88], ["M9", 202.464, 11.88], ["M9", 202.464, 14.88], ["M9", 202.464, 17.88],
  ["M9", 224.064, 5.88], ["M9", 224.064, 8.88], ["M9", 224.064, 11.88], ["M9", 224.064, 14.88], ["M9", 224.064, 17.88],
  ["M9", 245.664, 5.88], ["M9", 245.664, 8.88], ["M9", 245.664, 11.88], ["M9", 245.664, 14.88], ["M9", 245.664, 17.88],
  ["M9", 267.264, 5.88], ["M9", 267.264, 8.88], ["M9", 267.264, 11.88], ["M9", 267.264, 14.88], ["M9", 267.264, 17.88],
  ["M9", 288.864, 5.88], ["M9", 288.864, 8.88], ["M9", 288.864, 11.88], ["M9", 288.864, 14.88], ["M9", 288.864, 17.88],
  ["M9", 310.464, 5.88], ["M9", 310.464, 8.88], ["M9", 310.464, 11.88], ["M9", 310.464, 14.88], ["M9", 310.464, 17.88],
  ["M9", 332.064, 5.88], ["M9", 332.064, 8.88], ["M9", 332.064, 11.88], ["M9", 332.064, 14.88], ["M9", 332.064, 17.88],
  ["M9", 8.064, 49.08], ["M9", 8.064, 52.08], ["M9", 8.064, 55.08], ["M9", 8.064, 58.08], ["M9", 8.064, 61.08],
  ["M9", 29.664, 49.08], ["M9", 29.664, 52.08], ["M9", 29.664, 55.08], ["M9", 29.664, 58.08], ["M9", 29.664, 61.08],
  ["M9", 51.264, 49.08], ["M9", 51.264, 52.08], ["M9", 51.264, 55.08], ["M9", 51.264, 58.08], ["M9", 51.264, 61.08],
  ["M9", 72.864, 49.08], ["M9", 72.864, 52.08], ["M9", 72.864, 55.08], ["M9", 72.864, 58.08], ["M9", 72.864, 61.08],
  ["M9", 94.464, 49.08], ["M9", 94.464, 52.08], ["M9", 94.464, 55.08], ["M9", 94.464, 58.08], ["M9", 94.464, 61.08],
  ["M9", 116.064, 49.08], ["M9", 116.064, 52.08], ["M9", 116.064, 55.08], ["M9", 116.064, 58.08], ["M9", 116.064, 61.08],
  ["M9", 137.664, 49.08], ["M9", 137.664, 52.08], ["M9", 137.664, 55.08], ["M9", 137.664, 58.08], ["M9", 137.664, 61.08],
  ["M9", 159.264, 49.08], ["M9", 159.264, 52.08], ["M9", 159.264, 55.08], ["M9", 159.264, 58.08], ["M9", 159.264, 61.08],
  ["M9", 180.864, 49.08], ["M9", 180.864, 52.08], ["M9", 180.864, 55.08], ["M9", 180.864, 58.08], ["M9", 180.864, 61.08],
  ["M9", 202.464, 49.08], ["M9", 202.464, 52.08], ["M9", 202.464, 55.08], ["M9", 202.464, 58.08], ["M9", 202.464, 61.08],
  ["M9", 224.064, 49.08], ["M9", 224.064, 52.08], ["M9", 224.064, 55.08], ["M9", 224.064, 58.08], ["M9", 224.064, 61.08],
  ["M9", 245.664, 49.08], ["M9", 245.664, 52.08], ["M9", 245.664, 55.08], ["M9", 245.664, 58.08], ["M9", 245.664, 61.08],
  ["M9", 267.264, 49.08], ["M9", 267.264, 52.08], ["M9", 267.264, 55.08], ["M9", 267.264, 58.08], ["M9", 267.264, 61.08],
  ["M9", 288.864, 49.08], ["M9", 288.864, 52.08], ["M9", 288.864, 55.08], ["M9", 288.864, 58.08], ["M9", 288.864, 61.08],
  ["M9", 310.464, 49.08], ["M9", 310.464, 52.08], ["M9", 310.464, 55.08], ["M9", 310.464, 58.08], ["M9", 310.464, 61.08],
  ["M9", 332.064, 49.08], ["M9", 332.064, 52.08], ["M9", 332.064, 55.08], ["M9", 332.064, 58.08], ["M9", 332.064, 61.08],
  ["M9", 8.064, 92.28], ["M9", 8.064, 95.28], ["M9", 8.064, 98.28], ["M9", 8.064, 101.28], ["M9", 8.064, 104.28],
  ["M9", 29.664, 92.28], ["M9", 29.664, 95.28], ["M9", 29.664, 98.28], ["M9", 29.664, 101.28], ["M9", 29.664, 104.28],
  ["M9", 51.264, 92.28], ["M9", 51.264, 95.28], ["M9", 51.264, 98.28], ["M9", 51.264, 101.28], ["M9", 51.264, 104.28],
  ["M9", 72.864, 92.28], ["M9", 72.864, 95.28], ["M9", 72.864, 98.28], ["M9", 72.864, 101.28], ["M9", 72.864, 104.28],
  ["M9", 94.464, 92.28], ["M9", 94.464, 95.28], ["M9", 94.464, 98.28], ["M9", 94.464, 101.28], ["M9", 94.464, 104.28],
  ["M9", 116.064, 92.28], ["M9", 116.064, 95.28], ["M9", 116.064, 98.28], ["M9", 116.064, 101.28], ["M9", 116.064, 104.28],
  ["M9", 137.664, 92.28], ["M9", 137.664, 95.28], ["M9", 137.664, 98.28], ["M9", 137.664, 101.28], ["M9", 137.664, 104.28],
  ["M9", 159.264, 92.28], ["M9", 159.264, 95.28], ["M9", 159.264, 98.28], ["M9", 159.264, 101.28], ["M9", 159.264, 104.28],
  ["M9", 180.864, 92.28], ["M9", 180.864, 95.28], ["M9", 180.864, 98.28], ["M9", 180.864, 101.28], ["M9", 180.864, 104.28],
  ["M9", 202.464, 92.28], ["M9", 202.464, 95.28], ["M9", 202.464, 98.28], ["M9", 202.464, 101.28], ["M9", 202.464, 104.28],
  ["M9", 224.064, 92.28], ["M9", 224.064, 95.28], ["M9", 224.064, 98.28], ["M9", 224.064, 101.28], ["M9", 224.064, 104.28],
  ["M9", 245.664, 92.28], ["M9", 245.664, 95.28], ["M9", 245.664, 98.28], ["M9", 245.664, 101.28], ["M9", 245.664, 104.28],
  ["M9", 267.264, 92.28], ["M9", 267.264, 95.28], ["M9", 267.264, 98.28], ["M9", 267.264, 101.28], ["M9", 267.264, 104.28],
  ["M9", 288.864, 92.28], ["M9", 288.864, 95.28], ["M9", 288.864, 98.28], ["M9", 288.864, 101.28], ["M9", 288.864, 104.28],
  ["M9", 310.464, 92.28], ["M9", 310.464, 95.28], ["M9", 310.464, 98.28], ["M9", 310.464, 101.28], ["M9", 310.464, 104.28],
  ["M9", 332.064, 92.28], ["M9", 332.064, 95.28], ["M9", 332.064, 98.28], ["M9", 332.064, 101.28], ["M9", 332.064, 104.28],
  ["M9", 8.064, 135.48], ["M9", 8.064, 138.48], ["M9", 8.064, 141.48], ["M9", 8.064, 144.48], ["M9", 8.064, 147.48],
  ["M9", 29.664, 135.48], ["M9", 29.664, 138.48], ["M9", 29.664, 141.48], ["M9", 29.664, 144.48], ["M9", 29.664, 147.48],
  ["M9", 51.264, 135.48], ["M9", 51.264, 138.48], ["M9", 51.264, 141.48], ["M9", 51.264, 144.48], ["M9", 51.264, 147.48],
  ["M9", 72.864, 135.48], ["M9", 72.864, 138.48], ["M9", 72.864, 141.48], ["M9", 72.864, 144.48], ["M9", 72.864, 147.48],
  ["M9", 94.464, 135.48], ["M9", 94.464, 138.48], ["M9", 94.464, 141.48], ["M9", 94.464, 144.48], ["M9", 94.464, 147.48],
  ["M9", 116.064, 135.48], ["M9", 116.064, 138.48], ["M9", 116.064, 141.48], ["M9", 116.064, 144.48], ["M9", 116.064, 147.48],
  ["M9", 137.664, 135.48], ["M9", 137.664, 138.48], ["M9", 137.664, 141.48], ["M9", 137.664, 144.48], ["M9", 137.664, 147.48],
  ["M9", 159.264, 135.48], ["M9", 159.264, 138.48], ["M9", 159.264, 141.48], ["M9", 159.264, 144.48], ["M9", 159.264, 147.48],
  ["M9", 180.864, 135.48], ["M9", 180.864, 138.48], ["M9", 180.864, 141.48], ["M9", 180.864, 144.48], ["M9", 180.864, 147.48],
  ["M9", 202.464, 135.48], ["M9", 202.464, 138.48], ["M9", 202.464, 141.48], ["M9", 202.464, 144.48], ["M9", 202.464, 147.48],
  ["M9", 224.064, 135.48], ["M9", 224.064, 138.48], ["M9", 224.064, 141.48], ["M9", 224.064, 144.48], ["M9", 224.064, 147.48],
  ["M9", 245.664, 135.48], ["M9", 245.664, 138.48], ["M9", 245.664, 141.48], ["M9", 245.664, 144.48], ["M9", 245.664, 147.48],
  ["M9", 267.264, 135.48], ["M9", 267.264, 138.48], ["M9", 267.264, 141.48], ["M9", 267.264, 144.48], ["M9", 267.264, 147.48],
  ["M9", 288.864, 135.48], ["M9", 288.864, 138.48], ["M9", 288.864, 141.48], ["M9", 288.864, 144.48], ["M9", 288.864, 147.48],
  ["M9", 310.464, 135.48], ["M9", 310.464, 138.48], ["M9", 310.464, 141.48], ["M9", 310.464, 144.48], ["M9", 310.464, 147.48],
  ["M9", 332.064, 135.48], ["M9", 332.064, 138.48], ["M9", 332.064, 141.48], ["M9", 332.064, 144.48], ["M9", 332.064, 147.48],
  ["M9", 8.064, 178.68], ["M9", 8.064, 181.68], ["M9", 8.064, 184.68], ["M9", 8.064, 187.68], ["M9", 8.064, 190.68],
  ["M9", 29.664, 178.68], ["M9", 29.664, 181.68], ["M9", 29.664, 184.68], ["M9", 29.664, 187.68], ["M9", 29.664, 190.68],
  ["M9", 51.264, 178.68], ["M9", 51.264, 181.68], ["M9", 51.264, 184.68], ["M9", 51.264, 187.68], ["M9", 51.264, 190.68],
  ["M9", 72.864, 178.68], ["M9", 72.864, 181.68], ["M9", 72.864, 184.68], ["M9", 72.864, 187.68], ["M9", 72.864, 190.68],
  ["M9", 94.464, 178.68], ["M9", 94.464, 181.68], ["M9", 94.464, 184.68], ["M9", 94.464, 187.68], ["M9", 94.464, 190.68],
  ["M9", 116.064, 178.68], ["M9", 116.064, 181.68], ["M9", 116.064, 184.68], ["M9", 116.064, 187.68], ["M9", 116.064, 190.68],
  ["M9", 137.664, 178.68], ["M9", 137.664, 181.68], ["M9", 137.664, 184.68], ["M9", 137.664, 187.68], ["M9", 137.664, 190.68],
  ["M9", 159.264, 178.68], ["M9", 159.264, 181.68], ["M9", 159.264, 184.68], ["M9", 159.264, 187.68], ["M9", 159.264, 190.68],
  ["M9", 180.864, 178.68], ["M9", 180.864, 181.68], ["M9", 180.864, 184.68], ["M9", 180.864, 187.68], ["M9", 180.864, 190.68],
  ["M9", 202.464, 178.68], ["M9", 202.464, 181.68], ["M9", 202.464, 184.68], ["M9", 202.464, 187.68], ["M9", 202.464, 190.68],
  ["M9", 224.064, 178.68], ["M9", 224.064, 181.68], ["M9", 224.064, 184.68], ["M9", 224.064, 187.68], ["M9", 224.064, 190.68],
  ["M9", 245.664, 178.68], ["M9", 245.664, 181.68], ["M9", 245.664, 184.68], ["M9", 245.664, 187.68], ["M9", 245.664, 190.68],
  ["M9", 267.264, 178.68], ["M9", 267.264, 181.68], ["M9", 267.264, 184.68], ["M9", 267.264, 187.68], ["M9", 267.264, 190.68],
  ["M9", 288.864, 178.68], ["M9", 288.864, 181.68], ["M9", 288.864, 184.68], ["M9", 288.864, 187.68], ["M9", 288.864, 190.68],
  ["M9", 310.464, 178.68], ["M9", 310.464, 181.68], ["M9", 310.464, 184.68], ["M9", 310.464, 187.68], ["M9", 310.464, 190.68],
  ["M9", 332.064, 178.68], ["M9", 332.064, 181.68], ["M9", 332.064, 184.68], ["M9", 332.064, 187.68], ["M9", 332.064, 190.68],
  ["M9", 8.064, 221.88], ["M9", 8.064, 224.88], ["M9", 8.064, 227.88], ["M9", 8.064, 230.88], ["M9", 8.064, 233.88],
  ["M9", 29.664, 221.88], ["M9", 29.664, 224.88], ["M9", 29.664, 227.88], ["M9", 29.664, 230.88], ["M9", 29.664, 233.88],
  ["M9", 51.264, 221.88], ["M9", 51.264, 224.88], ["M9", 51.264, 227.88], ["M9", 51.264, 230.88], ["M9", 51.264, 233.88],
  ["M9", 72.864, 221.88], ["M9", 72.864, 224.88], ["M9", 72.864, 227.88], ["M9", 72.864, 230.88], ["M9", 72.864, 233.88],
  ["M9", 94.464, 221.88], ["M9", 94.464, 224.88], ["M9", 94.464, 227.88], ["M9", 94.464, 230.88], ["M9", 94.464, 233.88],
  ["M9", 116.064, 221.88], ["M9", 116.064, 224.88], ["M9", 116.064, 227.88], ["M9", 116.064, 230.88], ["M9", 116.064, 233.88],
  ["M9", 137.664, 221.88], ["M9", 137.664, 224.88], ["M9", 137.664, 227.88], ["M9", 137.664, 230.88], ["M9", 137.664, 233.88],
  ["M9", 159.264, 221.88], ["M9", 159.264, 224.88], ["M9", 159.264, 227.88], ["M9", 159.264, 230.88], ["M9", 159.264, 233.88],
  ["M9", 180.864, 221.88], ["M9", 180.864, 224.88], ["M9", 180.864, 227.88], ["M9", 180.864, 230.88], ["M9", 180.864, 233.88],
  ["M9", 202.464, 221.88], ["M9", 202.464, 224.88], ["M9", 202.464, 227.88], ["M9", 202.464, 230.88], ["M9", 202.464, 233.88],
  ["M9", 224.064, 221.88], ["M9", 224.064, 224.88], ["M9", 224.064, 227.88], ["M9", 224.064, 230.88], ["M9", 224.064, 233.88],
  ["M9", 245.664, 221.88], ["M9", 245.664, 224.88], ["M9", 245.664, 227.88], ["M9", 245.664, 230.88], ["M9", 245.664, 233.88],
  ["M9", 267.264, 221.88], ["M9", 267.264, 224.88], ["M9", 267.264, 227.88], ["M9", 267.264, 230.88], ["M9", 267.264, 233.88],
  ["M9", 288.864, 221.88], ["M9", 288.864, 224.88], ["M9", 288.864, 227.88], ["M9", 288.864, 230.88], ["M9", 288.864, 233.88],
  ["M9", 310.464, 221.88], ["M9", 310.464, 224.88], ["M9", 310.464, 227.88], ["M9", 310.464, 230.88], ["M9", 310.464, 233.88],
  ["M9", 332.064, 221.88], ["M9", 332.064, 224.88], ["M9", 332.064, 227.88], ["M9", 332.064, 230.88], ["M9", 332.064, 233.88],
  ["M9", 8.064, 265.08], ["M9", 8.064, 268.08], ["M9", 8.064, 271.08], ["M9", 8.064, 274.08], ["M9", 8.064, 277.08],
  ["M9", 29.664, 265.08], ["M9", 29.664, 268.08], ["M9", 29.664, 271.08], ["M9", 29.664, 274.08], ["M9", 29.664, 277.08],
  ["M9", 51.264, 265.08], ["M9", 51.264, 268.08], ["M9", 51.264, 271.08], ["M9", 51.264, 274.08], ["M9", 51.264, 277.08],
  ["M9", 72.864, 265.08], ["M9", 72.864, 268.08], ["M9", 72.864, 271.08], ["M9", 72.864, 274.08], ["M9", 72.864, 277.08],
  ["M9", 94.464, 265.08], ["M9", 94.464, 268.08], ["M9", 94.464, 271.08], ["M9", 94.464, 274.08], ["M9", 94.464, 277.08],
  ["M9", 116.064, 265.08], ["M9", 116.064, 268.08], ["M9", 116.064, 271.08], ["M9", 116.064, 274.08], ["M9", 116.064, 277.08],
  ["M9", 137.664, 265.08], ["M9", 137.664, 268.08], ["M9", 137.664, 271.08], ["M9", 137.664, 274.08], ["M9", 137.664, 277.08],
  ["M9", 159.264, 265.08], ["M9", 159.264, 268.08], ["M9", 159.264, 271.08], ["M9", 159.264, 274.08], ["M9", 159.264, 277.08],
  ["M9", 180.864, 265.08], ["M9", 180.864, 268.08], ["M9", 180.864, 271.08], ["M9", 180.864, 274.08], ["M9", 180.864, 277.08],
  ["M9", 202.464, 265.08], ["M9", 202.464, 268.08], ["M9", 202.464, 271.08], ["M9", 202.464, 274.08], ["M9", 202.464, 277.08],
  ["M9", 224.064, 265.08], ["M9", 224.064, 268.08], ["M9", 224.064, 271.08], ["M9", 224.064, 274.08], ["M9", 224.064, 277.08],
  ["M9", 245.664, 265.08], ["M9", 245.664, 268.08], ["M9", 245.664, 271.08], ["M9", 245.664, 274.08], ["M9", 245.664, 277.08],
  ["M9", 267.264, 265.08], ["M9", 267.264, 268.08], ["M9", 267.264, 271.08], ["M9", 267.264, 274.08], ["M9", 267.264, 277.08],
  ["M9", 288.864, 265.08], ["M9", 288.864, 268.08], ["M9", 288.864, 271.08], ["M9", 288.864, 274.08], ["M9", 288.864, 277.08],
  ["M9", 310.464, 265.08], ["M9", 310.464, 268.08], ["M9", 310.464, 271.08], ["M9", 310.464, 274.08], ["M9", 310.464, 277.08],
  ["M9", 332.064, 265.08], ["M9", 332.064, 268.08], ["M9", 332.064, 271.08], ["M9", 332.064, 274.08], ["M9", 332.064, 277.08],
  ["M9", 8.064, 308.28], ["M9", 8.064, 311.28], ["M9", 8.064, 314.28], ["M9", 8.064, 317.28], ["M9", 8.064, 320.28],
  ["M9", 29.664, 308.28], ["M9", 29.664, 311.28], ["M9", 29.664, 314.28], ["M9", 29.664, 317.28], ["M9", 29.664, 320.28],
  ["M9", 51.264, 308.28], ["M9", 51.264, 311.28], ["M9", 51.264, 314.28], ["M9", 51.264, 317.28], ["M9", 51.264, 320.28],
  ["M9", 72.864, 308.28], ["M9", 72.864, 311.28], ["M9", 72.864, 314.28], ["M9", 72.864, 317.28], ["M9", 72.864, 320.28],
  ["M9", 94.464, 308.28], ["M9", 94.464, 311.28], ["M9", 94.464, 314.28], ["M9", 94.464, 317.28], ["M9", 94.464, 320.28],
  ["M9", 116.064, 308.28], ["M9", 116.064, 311.28], ["M9", 116.064, 314.28], ["M9", 116.064, 317.28], ["M9", 116.064, 320.28],
  ["M9", 137.664, 308.28], ["M9", 137.664, 311.28], ["M9", 137.664, 314.28], ["M9", 137.664, 317.28], ["M9", 137.664, 320.28],
  ["M9", 159.264, 308.28], ["M9", 159.264, 311.28], ["M9", 159.264, 314.28], ["M9", 159.264, 317.28], ["M9", 159.264, 320.28],
  ["M9", 180.864, 308.28], ["M9", 180.864, 311.28], ["M9", 180.864, 314.28], ["M9", 180.864, 317.28], ["M9", 180.864, 320.28],
  ["M9", 202.464, 308.28], ["M9", 202.464, 311.28], ["M9", 202.464, 314.28], ["M9", 202.464, 317.28], ["M9", 202.464, 320.28],
  ["M9", 224.064, 308.28], ["M9", 224.064, 311.28], ["M9", 224.064, 314.28], ["M9", 224.064, 317.28], ["M9", 224.064, 320.28],
  ["M9", 245.664, 308.28], ["M9", 245.664, 311.28], ["M9", 245.664, 314.28], ["M9", 245.664, 317.28], ["M9", 245.664, 320.28],
  ["M9", 267.264, 308.28], ["M9", 267.264, 311.28], ["M9", 267.264, 314.28], ["M9", 267.264, 317.28], ["M9", 267.264, 320.28],
  ["M9", 288.864, 308.28], ["M9", 288.864, 311.28], ["M9", 288.864, 314.28], ["M9", 288.864, 317.28], ["M9", 288.864, 320.28],
  ["M9", 310.464, 308.28], ["M9", 310.464, 311.28], ["M9", 310.464, 314.28], ["M9", 310.464, 317.28], ["M9", 310.464, 320.28],
  ["M9", 332.064, 308.28], ["M9", 332.064, 311.28], ["M9", 332.064, 314.28], ["M9", 332.064, 317.28], ["M9", 332.064, 320.28],
  ["M9", 8.064, 351.48], ["M9", 8.064, 354.48], ["M9", 8.064, 357.48], ["M9", 8.064, 360.48], ["M9", 8.064, 363.48],
  ["M9", 29.664, 351.48], ["M9", 29.664, 354.48], ["M9", 29.664, 357.48], ["M9", 29.664, 360.48], ["M9", 29.664, 363.48],
  ["M9", 51.264, 351.48], ["M9", 51.264, 354.48], ["M9", 51.264, 357.48], ["M9", 51.264, 360.48], ["M9", 51.264, 363.48],
  ["M9", 72.864, 351.48], ["M9", 72.864, 354.48], ["M9", 72.864, 357.48], ["M9", 72.864, 360.48], ["M9", 72.864, 363.48],
  ["M9", 94.464, 351.48], ["M9", 94.464, 354.48], ["M9", 94.464, 357.48], ["M9", 94.464, 360.48], ["M9", 94.464, 363.48],
  ["M9", 116.064, 351.48], ["M9", 116.064, 354.48], ["M9", 116.064, 357.48], ["M9", 116.064, 360.48], ["M9", 116.064, 363.48],
  ["M9", 137.664, 351.48], ["M9", 137.664, 354.48], ["M9", 137.664, 357.48], ["M9", 137.664, 360.48], ["M9", 137.664, 363.48],
  ["M9", 159.264, 351.48], ["M9", 159.264, 354.48], ["M9", 159.264, 357.48], ["M9", 159.264, 360.48], ["M9", 159.264, 363.48],
  ["M9", 180.864, 351.48], ["M9", 180.864, 354.48], ["M9", 180.864, 357.48], ["M9", 180.864, 360.48], ["M9", 180.864, 363.48],
  ["M9", 202.464, 351.48], ["M9", 202.464, 354.48], ["M9", 202.464, 357.48], ["M9", 202.464, 360.48], ["M9", 202.464, 363.48],
  ["M9", 224.064, 351.48], ["M9", 224.064, 354.48], ["M9", 224.064, 357.48], ["M9", 224.064, 360.48], ["M9", 224.064, 363.48],
  ["M9", 245.664, 351.48], ["M9", 245.664, 354.48], ["M9", 245.664, 357.48], ["M9", 245.664, 360.48], ["M9", 245.664, 363.48],
  ["M9", 267.264, 351.48], ["M9", 267.264, 354.48], ["M9", 267.264, 357.48], ["M9", 267.264, 360.48], ["M9", 267.264, 363.48],
  ["M9", 288.864, 351.48], ["M9", 288.864, 354.48], ["M9", 288.864, 357.48], ["M9", 288.864, 360.48], ["M9", 288.864, 363.48],
  ["M9", 310.464, 351.48], ["M9", 310.464, 354.48], ["M9", 310.464, 357.48], ["M9", 310.464, 360.48], ["M9", 310.464, 363.48],
  ["M9", 332.064, 351.48], ["M9", 332.064, 354.48], ["M9", 332.064, 357.48], ["M9", 332.064, 360.48], ["M9", 332.064, 363.48],
  ["M9", 8.064, 394.68], ["M9", 8.064, 397.68], ["M9", 8.064, 400.68], ["M9", 8.064, 403.68], ["M9", 8.064, 406.68],
  ["M9", 29.664, 394.68], ["M9", 29.664, 397.68], ["M9", 29.664, 400.68], ["M9", 29.664, 403.68], ["M9", 29.664, 406.68],
  ["M9", 51.264, 394.68], ["M9", 51.264, 397.68], ["M9", 51.264, 400.68], ["M9", 51.264, 403.68], ["M9", 51.264, 406.68],
  ["M9", 72.864, 394.68], ["M9", 72.864, 397.68], ["M9", 72.864, 400.68], ["M9", 72.864, 403.68], ["M9", 72.864, 406.68],
  ["M9", 94.464, 394.68], ["M9", 94.464, 397.68], ["M9", 94.464, 400.68], ["M9", 94.464, 403.68], ["M9", 94.464, 406.68],
  ["M9", 116.064, 394.68], ["M9", 116.064, 397.68], ["M9", 116.064, 400.68], ["M9", 116.064, 403.68], ["M9", 116.064, 406.68],
  ["M9", 137.664, 394.68], ["M9", 137.664, 397.68], ["M9", 137.664, 400.68], ["M9", 137.664, 403.68], ["M9", 137.664, 406.68],
  ["M9", 159.264, 394.68], ["M9", 159.264, 397.68], ["M9", 159.264, 400.68], ["M9", 159.264, 403.68], ["M9", 159.264, 406.68],
  ["M9", 180.864, 394.68], ["M9", 180.864, 397.68], ["M9", 180.864, 400.68], ["M9", 180.864, 403.68], ["M9", 180.864, 406.68],
  ["M9", 202.464, 394.68], ["M9", 202.464, 397.68], ["M9", 202.464, 400.68], ["M9", 202.464, 403.68], ["M9", 202.464, 406.68],
  ["M9", 224.064, 394.68], ["M9", 224.064, 397.68], ["M9", 224.064, 400.68], ["M9", 224.064, 403.68], ["M9", 224.064, 406.68],
  ["M9", 245.664, 394.68], ["M9", 245.664, 397.68], ["M9", 245.664, 400.68], ["M9", 245.664, 403.68], ["M9", 245.664, 406.68],
  ["M9", 267.264, 394.68], ["M9", 267.264, 397.68], ["M9", 267.264, 400.68], ["M9", 267.264, 403.68], ["M9", 267.264, 406.68],
  ["M9", 288.864, 394.68], ["M9", 288.864, 397.68], ["M9", 288.864, 400.68], ["M9", 288.864, 403.68], ["M9", 288.864, 406.68],
  ["M9", 310.464, 394.68], ["M9", 310.464, 397.68], ["M9", 310.464, 400.68], ["M9", 310.464, 403.68], ["M9", 310.464, 406.68],
  ["M9", 332.064, 394.68], ["M9", 332.064, 397.68], ["M9", 332.064, 400.68], ["M9", 332.064, 403.68], ["M9", 332.064, 406.68],
]
sources.VSS = [
  ["M9", 4.864, 27.48], ["M9", 4.864, 30.48], ["M9", 4.864, 33.48], ["M9", 4.864, 36.48], ["M9", 4.864, 39.48],
  ["M9", 26.464, 27.48], ["M9", 26.464, 30.48], ["M9", 26.464, 33.48], ["M9", 26.464, 36.48], ["M9", 26.464, 39.48],
  ["M9", 48.064, 27.48], ["M9", 48.064, 30.48], ["M9", 48.064, 33.48], ["M9", 48.064, 36.48], ["M9", 48.064, 39.48],
  ["M9", 69.664, 27.48], ["M9", 69.664, 30.48], ["M9", 69.664, 33.48], ["M9", 69.664, 36.48], ["M9", 69.664, 39.48],
  ["M9", 91.264, 27.48], ["M9", 91.264, 30.48], ["M9", 91.264, 33.48], ["M9", 91.264, 36.48], ["M9", 91.264, 39.48],
  ["M9", 112.864, 27.48], ["M9", 112.864, 30.48], ["M9", 112.864, 33.48], ["M9", 112.864, 36.48], ["M9", 112.864, 39.48],
  ["M9", 134.464, 27.48], ["M9", 134.464, 30.48], ["M9", 134.464, 33.48], ["M9", 134.464, 36.48], ["M9", 134.464, 39.48],
  ["M9", 156.064, 27.48], ["M9", 156.064, 30.48], ["M9", 156.064, 33.48], ["M9", 156.064, 36.48], ["M9", 156.064, 39.48],
  ["M9", 177.664, 27.48], ["M9", 177.664, 30.48], ["M9", 177.664, 33.48], ["M9", 177.664, 36.48], ["M9", 177.664, 39.48],
  ["M9", 199.264, 27.48], ["M9", 199.264, 30.48], ["M9", 199.264, 33.48], ["M9", 199.264, 36.48], ["M9", 199.264, 39.48],
  ["M9", 220.864, 27.48], ["M9", 220.864, 30.48], ["M9", 220.864, 33.48], ["M9", 220.864, 36.48], ["M9", 220.864, 39.48],
  ["M9", 242.464, 27.48], ["M9", 242.464, 30.48], ["M9", 242.464, 33.48], ["M9", 242.464, 36.48], ["M9", 242.464, 39.48],
  ["M9", 264.064, 27.48], ["M9", 264.064, 30.48], ["M9", 264.064, 33.48], ["M9", 264.064, 36.48], ["M9", 264.064, 39.48],
  ["M9", 285.664, 27.48], ["M9", 285.664, 30.48], ["M9", 285.664, 33.48], ["M9", 285.664, 36.48], ["M9", 285.664, 39.48],
  ["M9", 307.264, 27.48], ["M9", 307.264, 30.48], ["M9", 307.264, 33.48], ["M9", 307.264, 36.48], ["M9", 307.264, 39.48],
  ["M9", 328.864, 27.48], ["M9", 328.864, 30.48], ["M9", 328.864, 33.48], ["M9", 328.864, 36.48], ["M9", 328.864, 39.48],
  ["M9", 4.864, 70.68], ["M9", 4.864, 73.68], ["M9", 4.864, 76.68], ["M9", 4.864, 79.68], ["M9", 4.864, 82.68],
  ["M9", 26.464, 70.68], ["M9", 26.464, 73.68], ["M9", 26.464, 76.68], ["M9", 26.464, 79.68], ["M9", 26.464, 82.68],
  ["M9", 48.064, 70.68], ["M9", 48.064, 73.68], ["M9", 48.064, 76.68], ["M9", 48.064, 79.68], ["M9", 48.064, 82.68],
  ["M9", 69.664, 70.68], ["M9", 69.664, 73.68], ["M9", 69.664, 76.68], ["M9", 69.664, 79.68], ["M9", 69.664, 82.68],
  ["M9", 91.264, 70.68], ["M9", 91.264, 73.68], ["M9", 91.264, 76.68], ["M9", 91.264, 79.68], ["M9", 91.264, 82.68],
  ["M9", 112.864, 70.68], ["M9", 112.864, 73.68], ["M9", 112.864, 76.68], ["M9", 112.864, 79.68], ["M9", 112.864, 82.68],
  ["M9", 134.464, 70.68], ["M9", 134.464, 73.68], ["M9", 134.464, 76.68], ["M9", 134.464, 79.68], ["M9", 134.464, 82.68],
  ["M9", 156.064, 70.68], ["M9", 156.064, 73.68], ["M9", 156.064, 76.68], ["M9", 156.064, 79.68], ["M9", 156.064, 82.68],
  ["M9", 177.664, 70.68], ["M9", 177.664, 73.68], ["M9", 177.664, 76.68], ["M9", 177.664, 79.68], ["M9", 177.664, 82.68],
  ["M9", 199.264, 70.68], ["M9", 199.264, 73.68], ["M9", 199.264, 76.68], ["M9", 199.264, 79.68], ["M9", 199.264, 82.68],
  ["M9", 220.864, 70.68], ["M9", 220.864, 73.68], ["M9", 220.864, 76.68], ["M9", 220.864, 79.68], ["M9", 220.864, 82.68],
  ["M9", 242.464, 70.68], ["M9", 242.464, 73.68], ["M9", 242.464, 76.68], ["M9", 242.464, 79.68], ["M9", 242.464, 82.68],
  ["M9", 264.064, 70.68], ["M9", 264.064, 73.68], ["M9", 264.064, 76.68], ["M9", 264.064, 79.68], ["M9", 264.064, 82.68],
  ["M9", 285.664, 70.68], ["M9", 285.664, 73.68], ["M9", 285.664, 76.68], ["M9", 285.664, 79.68], ["M9", 285.664, 82.68],
  ["M9", 307.264, 70.68], ["M9", 307.264, 73.68], ["M9", 307.264, 76.68], ["M9", 307.264, 79.68], ["M9", 307.264, 82.68],
  ["M9", 328.864, 70.68], ["M9", 328.864, 73.68], ["M9", 328.864, 76.68], ["M9", 328.864, 79.68], ["M9", 328.864, 82.68],
  ["M9", 4.864, 113.88], ["M9", 4.864, 116.88], ["M9", 4.864, 119.88], ["M9", 4.864, 122.88], ["M9", 4.864, 125.88],
  ["M9", 26.464, 113.88], ["M9", 26.464, 116.88], ["M9", 26.464, 119.88], ["M9", 26.464, 122.88], ["M9", 26.464, 125.88],
  ["M9", 48.064, 113.88], ["M9", 48.064, 116.88], ["M9", 48.064, 119.88], ["M9", 48.064, 122.88], ["M9", 48.064, 125.88],
  ["M9", 69.664, 113.88], ["M9", 69.664, 116.88], ["M9", 69.664, 119.88], ["M9", 69.664, 122.88], ["M9", 69.664, 125.88],
  ["M9", 91.264, 113.88], ["M9", 91.264, 116.88], ["M9", 91.264, 119.88], ["M9", 91.264, 122.88], ["M9", 91.264, 125.88],
  ["M9", 112.864, 113.88], ["M9", 112.864, 116.88], ["M9", 112.864, 119.88], ["M9", 112.864, 122.88], ["M9", 112.864, 125.88],
  ["M9", 134.464, 113.88], ["M9", 134.464, 116.88], ["M9", 134.464, 119.88], ["M9", 134.464, 122.88], ["M9", 134.464, 125.88],
  ["M9", 156.064, 113.88], ["M9", 156.064, 116.88], ["M9", 156.064, 119.88], ["M9", 156.064, 122.88], ["M9", 156.064, 125.88],
  ["M9", 177.664, 113.88], ["M9", 177.664, 116.88], ["M9", 177.664, 119.88], ["M9", 177.664, 122.88], ["M9", 177.664, 125.88],
  ["M9", 199.264, 113.88], ["M9", 199.264, 116.88], ["M9", 199.264, 119.88], ["M9", 199.264, 122.88], ["M9", 199.264, 125.88],
  ["M9", 220.864, 113.88], ["M9", 220.864, 116.88], ["M9", 220.864, 119.88], ["M9", 220.864, 122.88], ["M9", 220.864, 125.88],
  ["M9", 242.464, 113.88], ["M9", 242.464, 116.88], ["M9", 242.464, 119.88], ["M9", 242.464, 122.88], ["M9", 242.464, 125.88],
  ["M9", 264.064, 113.88], ["M9", 264.064, 116.88], ["M9", 264.064, 119.88], ["M9", 264.064, 122.88], ["M9", 264.064, 125.88],
  ["M9", 285.664, 113.88], ["M9", 285.664, 116.88], ["M9", 285.664, 119.88], ["M9", 285.664, 122.88], ["M9", 285.664, 125.88],
  ["M9", 307.264, 113.88], ["M9", 307.264, 116.88], ["M9", 307.264, 119.88], ["M9", 307.264, 122.88], ["M9", 307.264, 125.88],
  ["M9", 328.864, 113.88], ["M9", 328.864, 116.88], ["M9", 328.864, 119.88], ["M9", 328.864, 122.88], ["M9", 328.864, 125.88],
  ["M9", 4.864, 157.08], ["M9", 4.864, 160.08], ["M9", 4.864, 163.08], ["M9", 4.864, 166.08], ["M9", 4.864, 169.08],
  ["M9", 26.464, 157.08], ["M9", 26.464, 160.08], ["M9", 26.464, 163.08], ["M9", 26.464, 166.08], ["M9", 26.464, 169.08],
  ["M9", 48.064, 157.08], ["M9", 48.064, 160.08], ["M9", 48.064, 163.08], ["M9", 48.064, 166.08], ["M9", 48.064, 169.08],
  ["M9", 69.664, 157.08], ["M9", 69.664, 160.08], ["M9", 69.664, 163.08], ["M9", 69.664, 166.08], ["M9", 69.664, 169.08],
  ["M9", 91.264, 157.08], ["M9", 91.264, 160.08], ["M9", 91.264, 163.08], ["M9", 91.264, 166.08], ["M9", 91.264, 169.08],
  ["M9", 112.864, 157.08], ["M9", 112.864, 160.08], ["M9", 112.864, 163.08], ["M9", 112.864, 166.08], ["M9", 112.864, 169.08],
  ["M9", 134.464, 157.08], ["M9", 134.464, 160.08], ["M9", 134.464, 163.08], ["M9", 134.464, 166.08], ["M9", 134.464, 169.08],
  ["M9", 156.064, 157.08], ["M9", 156.064, 160.08], ["M9", 156.064, 163.08], ["M9", 156.064, 166.08], ["M9", 156.064, 169.08],
  ["M9", 177.664, 157.08], ["M9", 177.664, 160.08], ["M9", 177.664, 163.08], ["M9", 177.664, 166.08], ["M9", 177.664, 169.08],
  ["M9", 199.264, 157.08], ["M9", 199.264, 160.08], ["M9", 199.264, 163.08], ["M9", 199.264, 166.08], ["M9", 199.264, 169.08],
  ["M9", 220.864, 157.08], ["M9", 220.864, 160.08], ["M9", 220.864, 163.08], ["M9", 220.864, 166.08], ["M9", 220.864, 169.08],
  ["M9", 242.464, 157.08], ["M9", 242.464, 160.08], ["M9", 242.464, 163.08], ["M9", 242.464, 166.08], ["M9", 242.464, 169.08],
  ["M9", 264.064, 157.08], ["M9", 264.064, 160.08], ["M9", 264.064, 163.08], ["M9", 264.064, 166.08], ["M9", 264.064, 169.08],
  ["M9", 285.664, 157.08], ["M9", 285.664, 160.08], ["M9", 285.664, 163.08], ["M9", 285.664, 166.08], ["M9", 285.664, 169.08],
  ["M9", 307.264, 157.08], ["M9", 307.264, 160.08], ["M9", 307.264, 163.08], ["M9", 307.264, 166.08], ["M9", 307.264, 169.08],
  ["M9", 328.864, 157.08], ["M9", 328.864, 160.08], ["M9", 328.864, 163.08], ["M9", 328.864, 166.08], ["M9", 328.864, 169.08],
  ["M9", 4.864, 200.28], ["M9", 4.864, 203.28], ["M9", 4.864, 206.28], ["M9", 4.864, 209.28], ["M9", 4.864, 212.28],
  ["M9", 26.464, 200.28], ["M9", 26.464, 203.28], ["M9", 26.464, 206.28], ["M9", 26.464, 209.28], ["M9", 26.464, 212.28],
  ["M9", 48.064, 200.28], ["M9", 48.064, 203.28], ["M9", 48.064, 206.28], ["M9", 48.064, 209.28], ["M9", 48.064, 212.28],
  ["M9", 69.664, 200.28], ["M9", 69.664, 203.28], ["M9", 69.664, 206.28], ["M9", 69.664, 209.28], ["M9", 69.664, 212.28],
  ["M9", 91.264, 200.28], ["M9", 91.264, 203.28], ["M9", 91.264, 206.28], ["M9", 91.264, 209.28], ["M9", 91.264, 212.28],
  ["M9", 112.864, 200.28], ["M9", 112.864, 203.28], ["M9", 112.864, 206.28], ["M9", 112.864, 209.28], ["M9", 112.864, 212.28],
  ["M9", 134.464, 200.28], ["M9", 134.464, 203.28], ["M9", 134.464, 206.28], ["M9", 134.464, 209.28], ["M9", 134.464, 212.28],
  ["M9", 156.064, 200.28], ["M9", 156.064, 203.28], ["M9", 156.064, 206.28], ["M9", 156.064, 209.28], ["M9", 156.064, 212.28],
  ["M9", 177.664, 200.28], ["M9", 177.664, 203.28], ["M9", 177.664, 206.28], ["M9", 177.664, 209.28], ["M9", 177.664, 212.28],
  ["M9", 199.264, 200.28], ["M9", 199.264, 203.28], ["M9", 199.264, 206.28], ["M9", 199.264, 209.28], ["M9", 199.264, 212.28],
  ["M9", 220.864, 200.28], ["M9", 220.864, 203.28], ["M9", 220.864, 206.28], ["M9", 220.864, 209.28], ["M9", 220.864, 212.28],
  ["M9", 242.464, 200.28], ["M9", 242.464, 203.28], ["M9", 242.464, 206.28], ["M9", 242.464, 209.28], ["M9", 242.464, 212.28],
  ["M9", 264.064, 200.28], ["M9", 264.064, 203.28], ["M9", 264.064, 206.28], ["M9", 264.064, 209.28], ["M9", 264.064, 212.28],
  ["M9", 285.664, 200.28], ["M9", 285.664, 203.28], ["M9", 285.664, 206.28], ["M9", 285.664, 209.28], ["M9", 285.664, 212.28],
  ["M9", 307.264, 200.28], ["M9", 307.264, 203.28], ["M9", 307.264, 206.28], ["M9", 307.264, 209.28], ["M9", 307.264, 212.28],
  ["M9", 328.864, 200.28], ["M9", 328.864, 203.28], ["M9", 328.864, 206.28], ["M9", 328.864, 209.28], ["M9", 328.864, 212.28],
  ["M9", 4.864, 243.48], ["M9", 4.864, 246.48], ["M9", 4.864, 249.48], ["M9", 4.864, 252.48], ["M9", 4.864, 255.48],
  ["M9", 26.464, 243.48], ["M9", 26.464, 246.48], ["M9", 26.464, 249.48], ["M9", 26.464, 252.48], ["M9", 26.464, 255.48],
  ["M9", 48.064, 243.48], ["M9", 48.064, 246.48], ["M9", 48.064, 249.48], ["M9", 48.064, 252.48], ["M9", 48.064, 255.48],
  ["M9", 69.664, 243.48], ["M9", 69.664, 246.48], ["M9", 69.664, 249.48], ["M9", 69.664, 252.48], ["M9", 69.664, 255.48],
  ["M9", 91.264, 243.48], ["M9", 91.264, 246.48], ["M9", 91.264, 249.48], ["M9", 91.264, 252.48], ["M9", 91.264, 255.48],
  ["M9", 112.864, 243.48], ["M9", 112.864, 246.48], ["M9", 112.864, 249.48], ["M9", 112.864, 252.48], ["M9", 112.864, 255.48],
  ["M9", 134.464, 243.48], ["M9", 134.464, 246.48], ["M9", 134.464, 249.48], ["M9", 134.464, 252.48], ["M9", 134.464, 255.48],
  ["M9", 156.064, 243.48], ["M9", 156.064, 246.48], ["M9", 156.064, 249.48], ["M9", 156.064, 252.48], ["M9", 156.064, 255.48],
  ["M9", 177.664, 243.48], ["M9", 177.664, 246.48], ["M9", 177.664, 249.48], ["M9", 177.664, 252.48], ["M9", 177.664, 255.48],
  ["M9", 199.264, 243.48], ["M9", 199.264, 246.48], ["M9", 199.264, 249.48], ["M9", 199.264, 252.48], ["M9", 199.264, 255.48],
  ["M9", 220.864, 243.48], ["M9", 220.864, 246.48], ["M9", 220.864, 249.48], ["M9", 220.864, 252.48], ["M9", 220.864, 255.48],
  ["M9", 242.464, 243.48], ["M9", 242.464, 246.48], ["M9", 242.464, 249.48], ["M9", 242.464, 252.48], ["M9", 242.464, 255.48],
  ["M9", 264.064, 243.48], ["M9", 264.064, 246.48], ["M9", 264.064, 249.48], ["M9", 264.064, 252.48], ["M9", 264.064, 255.48],
  ["M9", 285.664, 243.48], ["M9", 285.664, 246.48], ["M9", 285.664, 249.48], ["M9", 285.664, 252.48], ["M9", 285.664, 255.48],
  ["M9", 307.264, 243.48], ["M9", 307.264, 246.48], ["M9", 307.264, 249.48], ["M9", 307.264, 252.48], ["M9", 307.264, 255.48],
  ["M9", 328.864, 243.48], ["M9", 328.864, 246.48], ["M9", 328.864, 249.48], ["M9", 328.864, 252.48], ["M9", 328.864, 255.48],
  ["M9", 4.864, 286.68], ["M9", 4.864, 289.68], ["M9", 4.864, 292.68], ["M9", 4.864, 295.68], ["M9", 4.864, 298.68],
  ["M9", 26.464, 286.68], ["M9", 26.464, 289.68], ["M9", 26.464, 292.68], ["M9", 26.464, 295.68], ["M9", 26.464, 298.68],
  ["M9", 48.064, 286.68], ["M9", 48.064, 289.68], ["M9", 48.064, 292.68], ["M9", 48.064, 295.68], ["M9", 48.064, 298.68],
  ["M9", 69.664, 286.68], ["M9", 69.664, 289.68], ["M9", 69.664, 292.68], ["M9", 69.664, 295.68], ["M9", 69.664, 298.68],
  ["M9", 91.264, 286.68], ["M9", 91.264, 289.68], ["M9", 91.264, 292.68], ["M9", 91.264, 295.68], ["M9", 91.264, 298.68],
  ["M9", 112.864, 286.68], ["M9", 112.864, 289.68], ["M9", 112.864, 292.68], ["M9", 112.864, 295.68], ["M9", 112.864, 298.68],
  ["M9", 134.464, 286.68], ["M9", 134.464, 289.68], ["M9", 134.464, 292.68], ["M9", 134.464, 295.68], ["M9", 134.464, 298.68],
  ["M9", 156.064, 286.68], ["M9", 156.064, 289.68], ["M9", 156.064, 292.68], ["M9", 156.064, 295.68], ["M9", 156.064, 298.68],
  ["M9", 177.664, 286.68], ["M9", 177.664, 289.68], ["M9", 177.664, 292.68], ["M9", 177.664, 295.68], ["M9", 177.664, 298.68],
  ["M9", 199.264, 286.68], ["M9", 199.264, 289.68], ["M9", 199.264, 292.68], ["M9", 199.264, 295.68], ["M9", 199.264, 298.68],
  ["M9", 220.864, 286.68], ["M9", 220.864, 289.68], ["M9", 220.864, 292.68], ["M9", 220.864, 295.68], ["M9", 220.864, 298.68],
  ["M9", 242.464, 286.68], ["M9", 242.464, 289.68], ["M9", 242.464, 292.68], ["M9", 242.464, 295.68], ["M9", 242.464, 298.68],
  ["M9", 264.064, 286.68], ["M9", 264.064, 289.68], ["M9", 264.064, 292.68], ["M9", 264.064, 295.68], ["M9", 264.064, 298.68],
  ["M9", 285.664, 286.68], ["M9", 285.664, 289.68], ["M9", 285.664, 292.68], ["M9", 285.664, 295.68], ["M9", 285.664, 298.68],
  ["M9", 307.264, 286.68], ["M9", 307.264, 289.68], ["M9", 307.264, 292.68], ["M9", 307.264, 295.68], ["M9", 307.264, 298.68],
  ["M9", 328.864, 286.68], ["M9", 328.864, 289.68], ["M9", 328.864, 292.68], ["M9", 328.864, 295.68], ["M9", 328.864, 298.68],
  ["M9", 4.864, 329.88], ["M9", 4.864, 332.88], ["M9", 4.864, 335.88], ["M9", 4.864, 338.88], ["M9", 4.864, 341.88],
  ["M9", 26.464, 329.88], ["M9", 26.464, 332.88], ["M9", 26.464, 335.88], ["M9", 26.464, 338.88], ["M9", 26.464, 341.88],
  ["M9", 48.064, 329.88], ["M9", 48.064, 332.88], ["M9", 48.064, 335.88], ["M9", 48.064, 338.88], ["M9", 48.064, 341.88],
  ["M9", 69.664, 329.88], ["M9", 69.664, 332.88], ["M9", 69.664, 335.88], ["M9", 69.664, 338.88], ["M9", 69.664, 341.88],
  ["M9", 91.264, 329.88], ["M9", 91.264, 332.88], ["M9", 91.264, 335.88], ["M9", 91.264, 338.88], ["M9", 91.264, 341.88],
  ["M9", 112.864, 329.88], ["M9", 112.864, 332.88], ["M9", 112.864, 335.88], ["M9", 112.864, 338.88], ["M9", 112.864, 341.88],
  ["M9", 134.464, 329.88], ["M9", 134.464, 332.88], ["M9", 134.464, 335.88], ["M9", 134.464, 338.88], ["M9", 134.464, 341.88],
  ["M9", 156.064, 329.88], ["M9", 156.064, 332.88], ["M9", 156.064, 335.88], ["M9", 156.064, 338.88], ["M9", 156.064, 341.88],
  ["M9", 177.664, 329.88], ["M9", 177.664, 332.88], ["M9", 177.664, 335.88], ["M9", 177.664, 338.88], ["M9", 177.664, 341.88],
  ["M9", 199.264, 329.88], ["M9", 199.264, 332.88], ["M9", 199.264, 335.88], ["M9", 199.264, 338.88], ["M9", 199.264, 341.88],
  ["M9", 220.864, 329.88], ["M9", 220.864, 332.88], ["M9", 220.864, 335.88], ["M9", 220.864, 338.88], ["M9", 220.864, 341.88],
  ["M9", 242.464, 329.88], ["M9", 242.464, 332.88], ["M9", 242.464, 335.88], ["M9", 242.464, 338.88], ["M9", 242.464, 341.88],
  ["M9", 264.064, 329.88], ["M9", 264.064, 332.88], ["M9", 264.064, 335.88], ["M9", 264.064, 338.88], ["M9", 264.064, 341.88],
  ["M9", 285.664, 329.88], ["M9", 285.664, 332.88], ["M9", 285.664, 335.88], ["M9", 285.664, 338.88], ["M9", 285.664, 341.88],
  ["M9", 307.264, 329.88], ["M9", 307.264, 332.88], ["M9", 307.264, 335.88], ["M9", 307.264, 338.88], ["M9", 307.264, 341.88],
  ["M9", 328.864, 329.88], ["M9", 328.864, 332.88], ["M9", 328.864, 335.88], ["M9", 328.864, 338.88], ["M9", 328.864, 341.88],
  ["M9", 4.864, 373.08], ["M9", 4.864, 376.08], ["M9", 4.864, 379.08], ["M9", 4.864, 382.08], ["M9", 4.864, 385.08],
  ["M9", 26.464, 373.08], ["M9", 26.464, 376.08], ["M9", 26.464, 379.08], ["M9", 26.464, 382.08], ["M9", 26.464, 385.08],
  ["M9", 48.064, 373.08], ["M9", 48.064, 376.08], ["M9", 48.064, 379.08], ["M9", 48.064, 382.08], ["M9", 48.064, 385.08],
  ["M9", 69.664, 373.08], ["M9", 69.664, 376.08], ["M9", 69.664, 379.08], ["M9", 69.664, 382.08], ["M9", 69.664, 385.08],
  ["M9", 91.264, 373.08], ["M9", 91.264, 376.08], ["M9", 91.264, 379.08], ["M9", 91.264, 382.08], ["M9", 91.264, 385.08],
  ["M9", 112.864, 373.08], ["M9", 112.864, 376.08], ["M9", 112.864, 379.08], ["M9", 112.864, 382.08], ["M9", 112.864, 385.08],
  ["M9", 134.464, 373.08], ["M9", 134.464, 376.08], ["M9", 134.464, 379.08], ["M9", 134.464, 382.08], ["M9", 134.464, 385.08],
  ["M9", 156.064, 373.08], ["M9", 156.064, 376.08], ["M9", 156.064, 379.08], ["M9", 156.064, 382.08], ["M9", 156.064, 385.08],
  ["M9", 177.664, 373.08], ["M9", 177.664, 376.08], ["M9", 177.664, 379.08], ["M9", 177.664, 382.08], ["M9", 177.664, 385.08],
  ["M9", 199.264, 373.08], ["M9", 199.264, 376.08], ["M9", 199.264, 379.08], ["M9", 199.264, 382.08], ["M9", 199.264, 385.08],
  ["M9", 220.864, 373.08], ["M9", 220.864, 376.08], ["M9", 220.864, 379.08], ["M9", 220.864, 382.08], ["M9", 220.864, 385.08],
  ["M9", 242.464, 373.08], ["M9", 242.464, 376.08], ["M9", 242.464, 379.08], ["M9", 242.464, 382.08], ["M9", 242.464, 385.08],
  ["M9", 264.064, 373.08], ["M9", 264.064, 376.08], ["M9", 264.064, 379.08], ["M9", 264.064, 382.08], ["M9", 264.064, 385.08],
  ["M9", 285.664, 373.08], ["M9", 285.664, 376.08], ["M9", 285.664, 379.08], ["M9", 285.664, 382.08], ["M9", 285.664, 385.08],
  ["M9", 307.264, 373.08], ["M9", 307.264, 376.08], ["M9", 307.264, 379.08], ["M9", 307.264, 382.08], ["M9", 307.264, 385.08],
  ["M9", 328.864, 373.08], ["M9", 328.864, 376.08], ["M9", 328.864, 379.08], ["M9", 328.864, 382.08], ["M9", 328.864, 385.08],
  ["M9", 4.864, 416.28], ["M9", 4.864, 419.28], ["M9", 4.864, 422.28], ["M9", 4.864, 425.28], ["M9", 4.864, 428.28],
  ["M9", 26.464, 416.28], ["M9", 26.464, 419.28], ["M9", 26.464, 422.28], ["M9", 26.464, 425.28], ["M9", 26.464, 428.28],
  ["M9", 48.064, 416.28], ["M9", 48.064, 419.28], ["M9", 48.064, 422.28], ["M9", 48.064, 425.28], ["M9", 48.064, 428.28],
  ["M9", 69.664, 416.28], ["M9", 69.664, 419.28], ["M9", 69.664, 422.28], ["M9", 69.664, 425.28], ["M9", 69.664, 428.28],
  ["M9", 91.264, 416.28], ["M9", 91.264, 419.28], ["M9", 91.264, 422.28], ["M9", 91.264, 425.28], ["M9", 91.264, 428.28],
  ["M9", 112.864, 416.28], ["M9", 112.864, 419.28], ["M9", 112.864, 422.28], ["M9", 112.864, 425.28], ["M9", 112.864, 428.28],
  ["M9", 134.464, 416.28], ["M9", 134.464, 419.28], ["M9", 134.464, 422.28], ["M9", 134.464, 425.28], ["M9", 134.464, 428.28],
  ["M9", 156.064, 416.28], ["M9", 156.064, 419.28], ["M9", 156.064, 422.28], ["M9", 156.064, 425.28], ["M9", 156.064, 428.28],
  ["M9", 177.664, 416.28], ["M9", 177.664, 419.28], ["M9", 177.664, 422.28], ["M9", 177.664, 425.28], ["M9", 177.664, 428.28],
  ["M9", 199.264, 416.28], ["M9", 199.264, 419.28], ["M9", 199.264, 422.28], ["M9", 199.264, 425.28], ["M9", 199.264, 428.28],
  ["M9", 220.864, 416.28], ["M9", 220.864, 419.28], ["M9", 220.864, 422.28], ["M9", 220.864, 425.28], ["M9", 220.864, 428.28],
  ["M9", 242.464, 416.28], ["M9", 242.464, 419.28], ["M9", 242.464, 422.28], ["M9", 242.464, 425.28], ["M9", 242.464, 428.28],
  ["M9", 264.064, 416.28], ["M9", 264.064, 419.28], ["M9", 264.064, 422.28], ["M9", 264.064, 425.28], ["M9", 264.064, 428.28],
  ["M9", 285.664, 416.28], ["M9", 285.664, 419.28], ["M9", 285.664, 422.28], ["M9", 285.664, 425.28], ["M9", 285.664, 428.28],
  ["M9", 307.264, 416.28], ["M9", 307.264, 419.28], ["M9", 307.264, 422.28], ["M9", 307.264, 425.28], ["M9", 307.264, 428.28],
  ["M9", 328.864, 416.28], ["M9", 328.864, 419.28], ["M9", 328.864, 422.28], ["M9", 328.864, 425.28], ["M9", 328.864, 428.28],
]

# Scan
# The flow swaps every flop for a scan flop and stitches the chains after synthesis, so the functional
# comparison holds the scan enable and test mode low and leaves the scan outputs out.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge", "u_core_regs.core_reset_flag", "u_core_regs.reg_flush_ack", "u_reg_cdc.core_reset_ack", "u_reg_cdc.reg_flush", "u_reg_cdc.request"]
reason = "level request, acknowledge and reset-flag handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.result_rdata", "u_core_regs.result_err"]
to = ["u_reg_cdc.reg_rdata", "u_reg_cdc.reg_err"]
reason = "held read data, sampled only after the synchronized acknowledge rises and never loaded while it is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.command_write", "u_reg_cdc.command_wdata", "u_reg_cdc.command_addr"]
to = ["u_core_regs.held_write", "u_core_regs.held_wdata", "u_core_regs.held_addr"]
reason = "held command, sampled only after the synchronized request rises and loaded only while the request is low"

# Register-port crossing in shift
# With the scan enable left free in shift, the functional levels and held words reach their flops there
# as in func. While the chains shift, scan_en selects the scan inputs and these paths carry no data.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge", "u_core_regs.core_reset_flag", "u_core_regs.reg_flush_ack", "u_reg_cdc.core_reset_ack", "u_reg_cdc.reg_flush", "u_reg_cdc.request"]
modes = ["shift"]
reason = "the functional handshake levels, timed in shift because scan_en is free there, each into its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.result_rdata", "u_core_regs.result_err"]
to = ["u_reg_cdc.reg_rdata", "u_reg_cdc.reg_err"]
modes = ["shift"]
reason = "the held read data, timed in shift because scan_en is free there, sampled only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.command_write", "u_reg_cdc.command_wdata", "u_reg_cdc.command_addr"]
to = ["u_core_regs.held_write", "u_core_regs.held_wdata", "u_core_regs.held_addr"]
modes = ["shift"]
reason = "the held command, timed in shift because scan_en is free there, sampled only after the synchronized request rises"

# Resets
# The core reset is asserted from rst_core_n at once, so the pin's fall reaches these registers and
# clock gate enables without a synchronizer. Its release reaches them only through the synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = [
  "g_port*.u_rx.u_input.out_valid", "g_port*.u_rx.u_input.u_clock_gate.u_icg.ENA",
  "g_port*.u_tx.u_output.valid", "g_port*.u_tx.u_output.u_clock_gate.u_icg.ENA",
  "g_port*.u_tx.u_skid2.main_valid", "g_port*.u_tx.u_skid2.skid_valid",
  "g_port*.u_tx.u_skid2.u_main_gate.u_icg.ENA", "g_port*.u_tx.u_skid2.u_skid_gate.u_icg.ENA",
  "u_reset_pipeline.stage1_n",
  "u_core_regs.acknowledge", "u_core_regs.armed", "u_core_regs.clear_busy", "u_core_regs.core_reset_flag",
  "u_core_regs.core_reset_pending", "u_core_regs.core_reset_wait", "u_core_regs.poll_busy",
  "u_core_regs.poll_index", "u_core_regs.reg_flush_ack", "u_core_regs.scratch", "u_core_regs.state",
  "u_core_regs.write_count", "u_core_regs.u_count_gate.u_icg.ENA", "u_core_regs.u_scratch_gate.u_icg.ENA",
]
modes = ["func"]
reason = "asynchronous assertion of the core reset: a register that sees the pin fall at an edge takes either value and is reset at the next edge, with the pin still low, and, except in the one case that the specification gives (section Reset distribution), the pin stays low until the synchronizer holds the reset; in that case every register is reset again at the next edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_reg_n"]
modes = ["shift"]
reason = "in test mode the tester drives the register-port reset through the bypass mux, in step with the shift clock"

# Release 1.4 power target, at TT on the workload's activity, four slices included
[[goal]]
figure = "power_mw"
max = 194.5
