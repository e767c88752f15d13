include = "signoff/sme_slice.limits.toml"
design = "design.json"

patience = 2

[files]
synth = "build/sme_slice/1_synth.v"
def = "build/sme_slice/8_final.def"
gds = "build/sme_slice/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sme_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_slice/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]
lib = { slow = "build/lib/fakeram7_64x256.lib", typical = "build/lib/fakeram7_64x256.lib", fast = "build/lib/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]
lib = { slow = "build/lib/fakeram7_256x256.lib", typical = "build/lib/fakeram7_256x256.lib", fast = "build/lib/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.sv"]
lib = { slow = "build/lib/fakeram7_2048x39.lib", typical = "build/lib/fakeram7_2048x39.lib", fast = "build/lib/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }

# The partition enters as its routed GDS and the timing views of its routed
# database. Its LEF is the abstract that the top was placed with.
[[macro]]
name = "sme_partition"
lef = "build/sme_partition/abstract/sme_partition.lef"
gds = "build/sme_partition/8_final.gds"
lib = { slow = "build/sme_partition/views/sme_partition_SS.lib", typical = "build/sme_partition/views/sme_partition_TT.lib", fast = "build/sme_partition/views/sme_partition_FF.lib" }

# Feed points at the bumps, five along each M9 strap of a bump's own net over
# the 20 um that its pad covers, as make bumps lists them.
[power]
sources.VDD = [["M9", 29.160, 17.000], ["M9", 29.160, 21.000], ["M9", 29.160, 25.000], ["M9", 29.160, 29.000], ["M9", 29.160, 33.000], ["M9", 19.160, 17.000], ["M9", 19.160, 21.000], ["M9", 19.160, 25.000], ["M9", 19.160, 29.000], ["M9", 19.160, 33.000], ["M9", 29.160, 117.000], ["M9", 29.160, 121.000], ["M9", 29.160, 125.000], ["M9", 29.160, 129.000], ["M9", 29.160, 133.000], ["M9", 19.160, 117.000], ["M9", 19.160, 121.000], ["M9", 19.160, 125.000], ["M9", 19.160, 129.000], ["M9", 19.160, 133.000], ["M9", 29.160, 217.000], ["M9", 29.160, 221.000], ["M9", 29.160, 225.000], ["M9", 29.160, 229.000], ["M9", 29.160, 233.000], ["M9", 19.160, 217.000], ["M9", 19.160, 221.000], ["M9", 19.160, 225.000], ["M9", 19.160, 229.000], ["M9", 19.160, 233.000], ["M9", 79.160, 67.000], ["M9", 79.160, 71.000], ["M9", 79.160, 75.000], ["M9", 79.160, 79.000], ["M9", 79.160, 83.000], ["M9", 69.160, 67.000], ["M9", 69.160, 71.000], ["M9", 69.160, 75.000], ["M9", 69.160, 79.000], ["M9", 69.160, 83.000], ["M9", 79.160, 167.000], ["M9", 79.160, 171.000], ["M9", 79.160, 175.000], ["M9", 79.160, 179.000], ["M9", 79.160, 183.000], ["M9", 69.160, 167.000], ["M9", 69.160, 171.000], ["M9", 69.160, 175.000], ["M9", 69.160, 179.000], ["M9", 69.160, 183.000], ["M9", 79.160, 267.000], ["M9", 79.160, 271.000], ["M9", 79.160, 275.000], ["M9", 79.160, 279.000], ["M9", 79.160, 283.000], ["M9", 69.160, 267.000], ["M9", 69.160, 271.000], ["M9", 69.160, 275.000], ["M9", 69.160, 279.000], ["M9", 69.160, 283.000], ["M9", 129.160, 17.000], ["M9", 129.160, 21.000], ["M9", 129.160, 25.000], ["M9", 129.160, 29.000], ["M9", 129.160, 33.000], ["M9", 119.160, 17.000], ["M9", 119.160, 21.000], ["M9", 119.160, 25.000], ["M9", 119.160, 29.000], ["M9", 119.160, 33.000], ["M9", 129.160, 117.000], ["M9", 129.160, 121.000], ["M9", 129.160, 125.000], ["M9", 129.160, 129.000], ["M9", 129.160, 133.000], ["M9", 119.160, 117.000], ["M9", 119.160, 121.000], ["M9", 119.160, 125.000], ["M9", 119.160, 129.000], ["M9", 119.160, 133.000], ["M9", 129.160, 217.000], ["M9", 129.160, 221.000], ["M9", 129.160, 225.000], ["M9", 129.160, 229.000], ["M9", 129.160, 233.000], ["M9", 119.160, 217.000], ["M9", 119.160, 221.000], ["M9", 119.160, 225.000], ["M9", 119.160, 229.000], ["M9", 119.160, 233.000], ["M9", 179.160, 67.000], ["M9", 179.160, 71.000], ["M9", 179.160, 75.000], ["M9", 179.160, 79.000], ["M9", 179.160, 83.000], ["M9", 169.160, 67.000], ["M9", 169.160, 71.000], ["M9", 169.160, 75.000], ["M9", 169.160, 79.000], ["M9", 169.160, 83.000], ["M9", 179.160, 167.000], ["M9", 179.160, 171.000], ["M9", 179.160, 175.000], ["M9", 179.160, 179.000], ["M9", 179.160, 183.000], ["M9", 169.160, 167.000], ["M9", 169.160, 171.000], ["M9", 169.160, 175.000], ["M9", 169.160, 179.000], ["M9", 169.160, 183.000], ["M9", 179.160, 267.000], ["M9", 179.160, 271.000], ["M9", 179.160, 275.000], ["M9", 179.160, 279.000], ["M9", 179.160, 283.000], ["M9", 169.160, 267.000], ["M9", 169.160, 271.000], ["M9", 169.160, 275.000], ["M9", 169.160, 279.000], ["M9", 169.160, 283.000], ["M9", 229.160, 17.000], ["M9", 229.160, 21.000], ["M9", 229.160, 25.000], ["M9", 229.160, 29.000], ["M9", 229.160, 33.000], ["M9", 219.160, 17.000], ["M9", 219.160, 21.000], ["M9", 219.160, 25.000], ["M9", 219.160, 29.000], ["M9", 219.160, 33.000], ["M9", 229.160, 117.000], ["M9", 229.160, 121.000], ["M9", 229.160, 125.000], ["M9", 229.160, 129.000], ["M9", 229.160, 133.000], ["M9", 219.160, 117.000], ["M9", 219.160, 121.000], ["M9", 219.160, 125.000], ["M9", 219.160, 129.000], ["M9", 219.160, 133.000], ["M9", 229.160, 217.000], ["M9", 229.160, 221.000], ["M9", 229.160, 225.000], ["M9", 229.160, 229.000], ["M9", 229.160, 233.000], ["M9", 219.160, 217.000], ["M9", 219.160, 221.000], ["M9", 219.160, 225.000], ["M9", 219.160, 229.000], ["M9", 219.160, 233.000], ["M9", 279.160, 67.000], ["M9", 279.160, 71.000], ["M9", 279.160, 75.000], ["M9", 279.160, 79.000], ["M9", 279.160, 83.000], ["M9", 269.160, 67.000], ["M9", 269.160, 71.000], ["M9", 269.160, 75.000], ["M9", 269.160, 79.000], ["M9", 269.160, 83.000], ["M9", 279.160, 167.000], ["M9", 279.160, 171.000], ["M9", 279.160, 175.000], ["M9", 279.160, 179.000], ["M9", 279.160, 183.000], ["M9", 269.160, 167.000], ["M9", 269.160, 171.000], ["M9", 269.160, 175.000], ["M9", 269.160, 179.000], ["M9", 269.160, 183.000], ["M9", 279.160, 267.000], ["M9", 279.160, 271.000], ["M9", 279.160, 275.000], ["M9", 279.160, 279.000], ["M9", 279.160, 283.000], ["M9", 269.160, 267.000], ["M9", 269.160, 271.000], ["M9", 269.160, 275.000], ["M9", 269.160, 279.000], ["M9", 269.160, 283.000], ["M9", 329.160, 17.000], ["M9", 329.160, 21.000], ["M9", 329.160, 25.000], ["M9", 329.160, 29.000], ["M9", 329.160, 33.000], ["M9", 319.160, 17.000], ["M9", 319.160, 21.000], ["M9", 319.160, 25.000], ["M9", 319.160, 29.000], ["M9", 319.160, 33.000], ["M9", 329.160, 117.000], ["M9", 329.160, 121.000], ["M9", 329.160, 125.000], ["M9", 329.160, 129.000], ["M9", 329.160, 133.000], ["M9", 319.160, 117.000], ["M9", 319.160, 121.000], ["M9", 319.160, 125.000], ["M9", 319.160, 129.000], ["M9", 319.160, 133.000], ["M9", 329.160, 217.000], ["M9", 329.160, 221.000], ["M9", 329.160, 225.000], ["M9", 329.160, 229.000], ["M9", 329.160, 233.000], ["M9", 319.160, 217.000], ["M9", 319.160, 221.000], ["M9", 319.160, 225.000], ["M9", 319.160, 229.000], ["M9", 319.160, 233.000], ["M9", 379.160, 67.000], ["M9", 379.160, 71.000], ["M9", 379.160, 75.000], ["M9", 379.160, 79.000], ["M9", 379.160, 83.000], ["M9", 369.160, 67.000], ["M9", 369.160, 71.000], ["M9", 369.160, 75.000], ["M9", 369.160, 79.000], ["M9", 369.160, 83.000], ["M9", 379.160, 167.000], ["M9", 379.160, 171.000], ["M9", 379.160, 175.000], ["M9", 379.160, 179.000], ["M9", 379.160, 183.000], ["M9", 369.160, 167.000], ["M9", 369.160, 171.000], ["M9", 369.160, 175.000], ["M9", 369.160, 179.000], ["M9", 369.160, 183.000], ["M9", 379.160, 267.000], ["M9", 379.160, 271.000], ["M9", 379.160, 275.000], ["M9", 379.160, 279.000], ["M9", 379.160, 283.000], ["M9", 369.160, 267.000], ["M9", 369.160, 271.000], ["M9", 369.160, 275.000], ["M9", 369.160, 279.000], ["M9", 369.160, 283.000], ["M9", 429.160, 17.000], ["M9", 429.160, 21.000], ["M9", 429.160, 25.000], ["M9", 429.160, 29.000], ["M9", 429.160, 33.000], ["M9", 419.160, 17.000], ["M9", 419.160, 21.000], ["M9", 419.160, 25.000], ["M9", 419.160, 29.000], ["M9", 419.160, 33.000], ["M9", 429.160, 117.000], ["M9", 429.160, 121.000], ["M9", 429.160, 125.000], ["M9", 429.160, 129.000], ["M9", 429.160, 133.000], ["M9", 419.160, 117.000], ["M9", 419.160, 121.000], ["M9", 419.160, 125.000], ["M9", 419.160, 129.000], ["M9", 419.160, 133.000], ["M9", 429.160, 217.000], ["M9", 429.160, 221.000], ["M9", 429.160, 225.000], ["M9", 429.160, 229.000], ["M9", 429.160, 233.000], ["M9", 419.160, 217.000], ["M9", 419.160, 221.000], ["M9", 419.160, 225.000], ["M9", 419.160, 229.000], ["M9", 419.160, 233.000], ["M9", 479.160, 67.000], ["M9", 479.160, 71.000], ["M9", 479.160, 75.000], ["M9", 479.160, 79.000], ["M9", 479.160, 83.000], ["M9", 469.160, 67.000], ["M9", 469.160, 71.000], ["M9", 469.160, 75.000], ["M9", 469.160, 79.000], ["M9", 469.160, 83.000], ["M9", 479.160, 167.000], ["M9", 479.160, 171.000], ["M9", 479.160, 175.000], ["M9", 479.160, 179.000], ["M9", 479.160, 183.000], ["M9", 469.160, 167.000], ["M9", 469.160, 171.000], ["M9", 469.160, 175.000], ["M9", 469.160, 179.000], ["M9", 469.160, 183.000], ["M9", 479.160, 267.000], ["M9", 479.160, 271.000], ["M9", 479.160, 275.000], ["M9", 479.160, 279.000], ["M9", 479.160, 283.000], ["M9", 469.160, 267.000], ["M9", 469.160, 271.000], ["M9", 469.160, 275.000], ["M9", 469.160, 279.000], ["M9", 469.160, 283.000], ["M9", 529.160, 17.000], ["M9", 529.160, 21.000], ["M9", 529.160, 25.000], ["M9", 529.160, 29.000], ["M9", 529.160, 33.000], ["M9", 519.160, 17.000], ["M9", 519.160, 21.000], ["M9", 519.160, 25.000], ["M9", 519.160, 29.000], ["M9", 519.160, 33.000], ["M9", 529.160, 117.000], ["M9", 529.160, 121.000], ["M9", 529.160, 125.000], ["M9", 529.160, 129.000], ["M9", 529.160, 133.000], ["M9", 519.160, 117.000], ["M9", 519.160, 121.000], ["M9", 519.160, 125.000], ["M9", 519.160, 129.000], ["M9", 519.160, 133.000], ["M9", 529.160, 217.000], ["M9", 529.160, 221.000], ["M9", 529.160, 225.000], ["M9", 529.160, 229.000], ["M9", 529.160, 233.000], ["M9", 519.160, 217.000], ["M9", 519.160, 221.000], ["M9", 519.160, 225.000], ["M9", 519.160, 229.000], ["M9", 519.160, 233.000], ["M9", 579.160, 67.000], ["M9", 579.160, 71.000], ["M9", 579.160, 75.000], ["M9", 579.160, 79.000], ["M9", 579.160, 83.000], ["M9", 569.160, 67.000], ["M9", 569.160, 71.000], ["M9", 569.160, 75.000], ["M9", 569.160, 79.000], ["M9", 569.160, 83.000], ["M9", 579.160, 167.000], ["M9", 579.160, 171.000], ["M9", 579.160, 175.000], ["M9", 579.160, 179.000], ["M9", 579.160, 183.000], ["M9", 569.160, 167.000], ["M9", 569.160, 171.000], ["M9", 569.160, 175.000], ["M9", 569.160, 179.000], ["M9", 569.160, 183.000], ["M9", 579.160, 267.000], ["M9", 579.160, 271.000], ["M9", 579.160, 275.000], ["M9", 579.160, 279.000], ["M9", 579.160, 283.000], ["M9", 569.160, 267.000], ["M9", 569.160, 271.000], ["M9", 569.160, 275.000], ["M9", 569.160, 279.000], ["M9", 569.160, 283.000], ["M9", 629.160, 17.000], ["M9", 629.160, 21.000], ["M9", 629.160, 25.000], ["M9", 629.160, 29.000], ["M9", 629.160, 33.000], ["M9", 619.160, 17.000], ["M9", 619.160, 21.000], ["M9", 619.160, 25.000], ["M9", 619.160, 29.000], ["M9", 619.160, 33.000], ["M9", 629.160, 117.000], ["M9", 629.160, 121.000], ["M9", 629.160, 125.000], ["M9", 629.160, 129.000], ["M9", 629.160, 133.000], ["M9", 619.160, 117.000], ["M9", 619.160, 121.000], ["M9", 619.160, 125.000], ["M9", 619.160, 129.000], ["M9", 619.160, 133.000], ["M9", 629.160, 217.000], ["M9", 629.160, 221.000], ["M9", 629.160, 225.000], ["M9", 629.160, 229.000], ["M9", 629.160, 233.000], ["M9", 619.160, 217.000], ["M9", 619.160, 221.000], ["M9", 619.160, 225.000], ["M9", 619.160, 229.000], ["M9", 619.160, 233.000]]
sources.VSS = [["M9", 34.160, 67.000], ["M9", 34.160, 71.000], ["M9", 34.160, 75.000], ["M9", 34.160, 79.000], ["M9", 34.160, 83.000], ["M9", 24.160, 67.000], ["M9", 24.160, 71.000], ["M9", 24.160, 75.000], ["M9", 24.160, 79.000], ["M9", 24.160, 83.000], ["M9", 34.160, 167.000], ["M9", 34.160, 171.000], ["M9", 34.160, 175.000], ["M9", 34.160, 179.000], ["M9", 34.160, 183.000], ["M9", 24.160, 167.000], ["M9", 24.160, 171.000], ["M9", 24.160, 175.000], ["M9", 24.160, 179.000], ["M9", 24.160, 183.000], ["M9", 34.160, 267.000], ["M9", 34.160, 271.000], ["M9", 34.160, 275.000], ["M9", 34.160, 279.000], ["M9", 34.160, 283.000], ["M9", 24.160, 267.000], ["M9", 24.160, 271.000], ["M9", 24.160, 275.000], ["M9", 24.160, 279.000], ["M9", 24.160, 283.000], ["M9", 84.160, 17.000], ["M9", 84.160, 21.000], ["M9", 84.160, 25.000], ["M9", 84.160, 29.000], ["M9", 84.160, 33.000], ["M9", 74.160, 17.000], ["M9", 74.160, 21.000], ["M9", 74.160, 25.000], ["M9", 74.160, 29.000], ["M9", 74.160, 33.000], ["M9", 84.160, 117.000], ["M9", 84.160, 121.000], ["M9", 84.160, 125.000], ["M9", 84.160, 129.000], ["M9", 84.160, 133.000], ["M9", 74.160, 117.000], ["M9", 74.160, 121.000], ["M9", 74.160, 125.000], ["M9", 74.160, 129.000], ["M9", 74.160, 133.000], ["M9", 84.160, 217.000], ["M9", 84.160, 221.000], ["M9", 84.160, 225.000], ["M9", 84.160, 229.000], ["M9", 84.160, 233.000], ["M9", 74.160, 217.000], ["M9", 74.160, 221.000], ["M9", 74.160, 225.000], ["M9", 74.160, 229.000], ["M9", 74.160, 233.000], ["M9", 134.160, 67.000], ["M9", 134.160, 71.000], ["M9", 134.160, 75.000], ["M9", 134.160, 79.000], ["M9", 134.160, 83.000], ["M9", 124.160, 67.000], ["M9", 124.160, 71.000], ["M9", 124.160, 75.000], ["M9", 124.160, 79.000], ["M9", 124.160, 83.000], ["M9", 134.160, 167.000], ["M9", 134.160, 171.000], ["M9", 134.160, 175.000], ["M9", 134.160, 179.000], ["M9", 134.160, 183.000], ["M9", 124.160, 167.000], ["M9", 124.160, 171.000], ["M9", 124.160, 175.000], ["M9", 124.160, 179.000], ["M9", 124.160, 183.000], ["M9", 134.160, 267.000], ["M9", 134.160, 271.000], ["M9", 134.160, 275.000], ["M9", 134.160, 279.000], ["M9", 134.160, 283.000], ["M9", 124.160, 267.000], ["M9", 124.160, 271.000], ["M9", 124.160, 275.000], ["M9", 124.160, 279.000], ["M9", 124.160, 283.000], ["M9", 184.160, 17.000], ["M9", 184.160, 21.000], ["M9", 184.160, 25.000], ["M9", 184.160, 29.000], ["M9", 184.160, 33.000], ["M9", 174.160, 17.000], ["M9", 174.160, 21.000], ["M9", 174.160, 25.000], ["M9", 174.160, 29.000], ["M9", 174.160, 33.000], ["M9", 184.160, 117.000], ["M9", 184.160, 121.000], ["M9", 184.160, 125.000], ["M9", 184.160, 129.000], ["M9", 184.160, 133.000], ["M9", 174.160, 117.000], ["M9", 174.160, 121.000], ["M9", 174.160, 125.000], ["M9", 174.160, 129.000], ["M9", 174.160, 133.000], ["M9", 184.160, 217.000], ["M9", 184.160, 221.000], ["M9", 184.160, 225.000], ["M9", 184.160, 229.000], ["M9", 184.160, 233.000], ["M9", 174.160, 217.000], ["M9", 174.160, 221.000], ["M9", 174.160, 225.000], ["M9", 174.160, 229.000], ["M9", 174.160, 233.000], ["M9", 234.160, 67.000], ["M9", 234.160, 71.000], ["M9", 234.160, 75.000], ["M9", 234.160, 79.000], ["M9", 234.160, 83.000], ["M9", 224.160, 67.000], ["M9", 224.160, 71.000], ["M9", 224.160, 75.000], ["M9", 224.160, 79.000], ["M9", 224.160, 83.000], ["M9", 234.160, 167.000], ["M9", 234.160, 171.000], ["M9", 234.160, 175.000], ["M9", 234.160, 179.000], ["M9", 234.160, 183.000], ["M9", 224.160, 167.000], ["M9", 224.160, 171.000], ["M9", 224.160, 175.000], ["M9", 224.160, 179.000], ["M9", 224.160, 183.000], ["M9", 234.160, 267.000], ["M9", 234.160, 271.000], ["M9", 234.160, 275.000], ["M9", 234.160, 279.000], ["M9", 234.160, 283.000], ["M9", 224.160, 267.000], ["M9", 224.160, 271.000], ["M9", 224.160, 275.000], ["M9", 224.160, 279.000], ["M9", 224.160, 283.000], ["M9", 284.160, 17.000], ["M9", 284.160, 21.000], ["M9", 284.160, 25.000], ["M9", 284.160, 29.000], ["M9", 284.160, 33.000], ["M9", 274.160, 17.000], ["M9", 274.160, 21.000], ["M9", 274.160, 25.000], ["M9", 274.160, 29.000], ["M9", 274.160, 33.000], ["M9", 284.160, 117.000], ["M9", 284.160, 121.000], ["M9", 284.160, 125.000], ["M9", 284.160, 129.000], ["M9", 284.160, 133.000], ["M9", 274.160, 117.000], ["M9", 274.160, 121.000], ["M9", 274.160, 125.000], ["M9", 274.160, 129.000], ["M9", 274.160, 133.000], ["M9", 284.160, 217.000], ["M9", 284.160, 221.000], ["M9", 284.160, 225.000], ["M9", 284.160, 229.000], ["M9", 284.160, 233.000], ["M9", 274.160, 217.000], ["M9", 274.160, 221.000], ["M9", 274.160, 225.000], ["M9", 274.160, 229.000], ["M9", 274.160, 233.000], ["M9", 334.160, 67.000], ["M9", 334.160, 71.000], ["M9", 334.160, 75.000], ["M9", 334.160, 79.000], ["M9", 334.160, 83.000], ["M9", 324.160, 67.000], ["M9", 324.160, 71.000], ["M9", 324.160, 75.000], ["M9", 324.160, 79.000], ["M9", 324.160, 83.000], ["M9", 334.160, 167.000], ["M9", 334.160, 171.000], ["M9", 334.160, 175.000], ["M9", 334.160, 179.000], ["M9", 334.160, 183.000], ["M9", 324.160, 167.000], ["M9", 324.160, 171.000], ["M9", 324.160, 175.000], ["M9", 324.160, 179.000], ["M9", 324.160, 183.000], ["M9", 334.160, 267.000], ["M9", 334.160, 271.000], ["M9", 334.160, 275.000], ["M9", 334.160, 279.000], ["M9", 334.160, 283.000], ["M9", 324.160, 267.000], ["M9", 324.160, 271.000], ["M9", 324.160, 275.000], ["M9", 324.160, 279.000], ["M9", 324.160, 283.000], ["M9", 384.160, 17.000], ["M9", 384.160, 21.000], ["M9", 384.160, 25.000], ["M9", 384.160, 29.000], ["M9", 384.160, 33.000], ["M9", 374.160, 17.000], ["M9", 374.160, 21.000], ["M9", 374.160, 25.000], ["M9", 374.160, 29.000], ["M9", 374.160, 33.000], ["M9", 384.160, 117.000], ["M9", 384.160, 121.000], ["M9", 384.160, 125.000], ["M9", 384.160, 129.000], ["M9", 384.160, 133.000], ["M9", 374.160, 117.000], ["M9", 374.160, 121.000], ["M9", 374.160, 125.000], ["M9", 374.160, 129.000], ["M9", 374.160, 133.000], ["M9", 384.160, 217.000], ["M9", 384.160, 221.000], ["M9", 384.160, 225.000], ["M9", 384.160, 229.000], ["M9", 384.160, 233.000], ["M9", 374.160, 217.000], ["M9", 374.160, 221.000], ["M9", 374.160, 225.000], ["M9", 374.160, 229.000], ["M9", 374.160, 233.000], ["M9", 434.160, 67.000], ["M9", 434.160, 71.000], ["M9", 434.160, 75.000], ["M9", 434.160, 79.000], ["M9", 434.160, 83.000], ["M9", 424.160, 67.000], ["M9", 424.160, 71.000], ["M9", 424.160, 75.000], ["M9", 424.160, 79.000], ["M9", 424.160, 83.000], ["M9", 434.160, 167.000], ["M9", 434.160, 171.000], ["M9", 434.160, 175.000], ["M9", 434.160, 179.000], ["M9", 434.160, 183.000], ["M9", 424.160, 167.000], ["M9", 424.160, 171.000], ["M9", 424.160, 175.000], ["M9", 424.160, 179.000], ["M9", 424.160, 183.000], ["M9", 434.160, 267.000], ["M9", 434.160, 271.000], ["M9", 434.160, 275.000], ["M9", 434.160, 279.000], ["M9", 434.160, 283.000], ["M9", 424.160, 267.000], ["M9", 424.160, 271.000], ["M9", 424.160, 275.000], ["M9", 424.160, 279.000], ["M9", 424.160, 283.000], ["M9", 484.160, 17.000], ["M9", 484.160, 21.000], ["M9", 484.160, 25.000], ["M9", 484.160, 29.000], ["M9", 484.160, 33.000], ["M9", 474.160, 17.000], ["M9", 474.160, 21.000], ["M9", 474.160, 25.000], ["M9", 474.160, 29.000], ["M9", 474.160, 33.000], ["M9", 484.160, 117.000], ["M9", 484.160, 121.000], ["M9", 484.160, 125.000], ["M9", 484.160, 129.000], ["M9", 484.160, 133.000], ["M9", 474.160, 117.000], ["M9", 474.160, 121.000], ["M9", 474.160, 125.000], ["M9", 474.160, 129.000], ["M9", 474.160, 133.000], ["M9", 484.160, 217.000], ["M9", 484.160, 221.000], ["M9", 484.160, 225.000], ["M9", 484.160, 229.000], ["M9", 484.160, 233.000], ["M9", 474.160, 217.000], ["M9", 474.160, 221.000], ["M9", 474.160, 225.000], ["M9", 474.160, 229.000], ["M9", 474.160, 233.000], ["M9", 534.160, 67.000], ["M9", 534.160, 71.000], ["M9", 534.160, 75.000], ["M9", 534.160, 79.000], ["M9", 534.160, 83.000], ["M9", 524.160, 67.000], ["M9", 524.160, 71.000], ["M9", 524.160, 75.000], ["M9", 524.160, 79.000], ["M9", 524.160, 83.000], ["M9", 534.160, 167.000], ["M9", 534.160, 171.000], ["M9", 534.160, 175.000], ["M9", 534.160, 179.000], ["M9", 534.160, 183.000], ["M9", 524.160, 167.000], ["M9", 524.160, 171.000], ["M9", 524.160, 175.000], ["M9", 524.160, 179.000], ["M9", 524.160, 183.000], ["M9", 534.160, 267.000], ["M9", 534.160, 271.000], ["M9", 534.160, 275.000], ["M9", 534.160, 279.000], ["M9", 534.160, 283.000], ["M9", 524.160, 267.000], ["M9", 524.160, 271.000], ["M9", 524.160, 275.000], ["M9", 524.160, 279.000], ["M9", 524.160, 283.000], ["M9", 584.160, 17.000], ["M9", 584.160, 21.000], ["M9", 584.160, 25.000], ["M9", 584.160, 29.000], ["M9", 584.160, 33.000], ["M9", 574.160, 17.000], ["M9", 574.160, 21.000], ["M9", 574.160, 25.000], ["M9", 574.160, 29.000], ["M9", 574.160, 33.000], ["M9", 584.160, 117.000], ["M9", 584.160, 121.000], ["M9", 584.160, 125.000], ["M9", 584.160, 129.000], ["M9", 584.160, 133.000], ["M9", 574.160, 117.000], ["M9", 574.160, 121.000], ["M9", 574.160, 125.000], ["M9", 574.160, 129.000], ["M9", 574.160, 133.000], ["M9", 584.160, 217.000], ["M9", 584.160, 221.000], ["M9", 584.160, 225.000], ["M9", 584.160, 229.000], ["M9", 584.160, 233.000], ["M9", 574.160, 217.000], ["M9", 574.160, 221.000], ["M9", 574.160, 225.000], ["M9", 574.160, 229.000], ["M9", 574.160, 233.000], ["M9", 634.160, 67.000], ["M9", 634.160, 71.000], ["M9", 634.160, 75.000], ["M9", 634.160, 79.000], ["M9", 634.160, 83.000], ["M9", 624.160, 67.000], ["M9", 624.160, 71.000], ["M9", 624.160, 75.000], ["M9", 624.160, 79.000], ["M9", 624.160, 83.000], ["M9", 634.160, 167.000], ["M9", 634.160, 171.000], ["M9", 634.160, 175.000], ["M9", 634.160, 179.000], ["M9", 634.160, 183.000], ["M9", 624.160, 167.000], ["M9", 624.160, 171.000], ["M9", 624.160, 175.000], ["M9", 624.160, 179.000], ["M9", 624.160, 183.000], ["M9", 634.160, 267.000], ["M9", 634.160, 271.000], ["M9", 634.160, 275.000], ["M9", 634.160, 279.000], ["M9", 634.160, 283.000], ["M9", 624.160, 267.000], ["M9", 624.160, 271.000], ["M9", 624.160, 275.000], ["M9", 624.160, 279.000], ["M9", 624.160, 283.000]]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; functional mode holds scan_en and test_mode low"

# Scan ports in functional mode, and functional ports while the chains shift.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.160]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.160]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Mutation runs

[[mutants.keep]]
module = "sme_reset_sync"
reason = "The mutation build puts the second flop's asynchronous clear behind an OR with its select bit. In that build Verilator 5.046 computes the OR only in its time-zero settle code, so the flop takes a core reset at the next clock edge and s_axis_tready stays high one cycle into the reset with no mutant on. tests/cases/reset_select_sync_tb.sv shows the same in one flop pair whose reset is written from class methods, as the bench writes it, and the project's simulator clears the flop at once (runs/bench-mutants-08)."

# Clock crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_core_regs.acknowledge_q", "u_core_regs.core_ready"]
reason = "the AHB request and acknowledge toggles and the core's ready level each pass a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.sync"]
modes = ["func"]
reason = "the core reset input only clears its synchroniser, which releases it on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.meta", "u_fabric_reset_sync.sync"]
modes = ["func"]
reason = "the fabric reset input only clears its synchroniser, which releases it on fabric_clk"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset_sync.sync"]
modes = ["func"]
reason = "the core half of the handshake sees the fabric reset only through its own synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_wdata", "u_ahb.request_address"]
reason = "held by the AHB slave from the request toggle until the acknowledge returns, and taken in the core domain only after the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_rdata"]
reason = "held by the core registers until the next request, and taken by the AHB slave only after the synchronised acknowledge"

# Inputs that the design does not read

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE; the slave starts a transfer on HTRANS[1] alone and serves bursts as single transfers, as the interface note states"
