include = "signoff/fic_top.limits.toml"
design = "design.json"

[files]
synth = "build/fic_top/1_synth.v"
odb = "build/fic_top/8_final.odb"
gds = "build/fic_top/8_final.gds"

# Supply bumps at 50 um a rail, VSS half a pitch east of VDD, each given as the source points
# on the M9 straps under its 16 um pad, as make build/fic_top/bump_sources.toml writes them
[power]
# VDD: 25 bumps, the one by the centre of the spine at 100.36, 135.00 um
sources.VDD = [
    ["M9", 5.140, 27.000], ["M9", 5.140, 29.000], ["M9", 5.140, 31.000], ["M9", 5.140, 33.000], ["M9", 5.140, 35.000], ["M9", 5.140, 37.000], ["M9", 5.140, 39.000], ["M9", 5.140, 41.000], ["M9", 5.140, 43.000],
    ["M9", 5.140, 77.000], ["M9", 5.140, 79.000], ["M9", 5.140, 81.000], ["M9", 5.140, 83.000], ["M9", 5.140, 85.000], ["M9", 5.140, 87.000], ["M9", 5.140, 89.000], ["M9", 5.140, 91.000], ["M9", 5.140, 93.000],
    ["M9", 5.140, 127.000], ["M9", 5.140, 129.000], ["M9", 5.140, 131.000], ["M9", 5.140, 133.000], ["M9", 5.140, 135.000], ["M9", 5.140, 137.000], ["M9", 5.140, 139.000], ["M9", 5.140, 141.000], ["M9", 5.140, 143.000],
    ["M9", 5.140, 177.000], ["M9", 5.140, 179.000], ["M9", 5.140, 181.000], ["M9", 5.140, 183.000], ["M9", 5.140, 185.000], ["M9", 5.140, 187.000], ["M9", 5.140, 189.000], ["M9", 5.140, 191.000], ["M9", 5.140, 193.000],
    ["M9", 5.140, 227.000], ["M9", 5.140, 229.000], ["M9", 5.140, 231.000], ["M9", 5.140, 233.000], ["M9", 5.140, 235.000], ["M9", 5.140, 237.000], ["M9", 5.140, 239.000], ["M9", 5.140, 241.000], ["M9", 5.140, 243.000],
    ["M9", 48.340, 27.000], ["M9", 48.340, 29.000], ["M9", 48.340, 31.000], ["M9", 48.340, 33.000], ["M9", 48.340, 35.000], ["M9", 48.340, 37.000], ["M9", 48.340, 39.000], ["M9", 48.340, 41.000], ["M9", 48.340, 43.000],
    ["M9", 48.340, 77.000], ["M9", 48.340, 79.000], ["M9", 48.340, 81.000], ["M9", 48.340, 83.000], ["M9", 48.340, 85.000], ["M9", 48.340, 87.000], ["M9", 48.340, 89.000], ["M9", 48.340, 91.000], ["M9", 48.340, 93.000],
    ["M9", 48.340, 127.000], ["M9", 48.340, 129.000], ["M9", 48.340, 131.000], ["M9", 48.340, 133.000], ["M9", 48.340, 135.000], ["M9", 48.340, 137.000], ["M9", 48.340, 139.000], ["M9", 48.340, 141.000], ["M9", 48.340, 143.000],
    ["M9", 48.340, 177.000], ["M9", 48.340, 179.000], ["M9", 48.340, 181.000], ["M9", 48.340, 183.000], ["M9", 48.340, 185.000], ["M9", 48.340, 187.000], ["M9", 48.340, 189.000], ["M9", 48.340, 191.000], ["M9", 48.340, 193.000],
    ["M9", 48.340, 227.000], ["M9", 48.340, 229.000], ["M9", 48.340, 231.000], ["M9", 48.340, 233.000], ["M9", 48.340, 235.000], ["M9", 48.340, 237.000], ["M9", 48.340, 239.000], ["M9", 48.340, 241.000], ["M9", 48.340, 243.000],
    ["M9", 102.340, 27.000], ["M9", 102.340, 29.000], ["M9", 102.340, 31.000], ["M9", 102.340, 33.000], ["M9", 102.340, 35.000], ["M9", 102.340, 37.000], ["M9", 102.340, 39.000], ["M9", 102.340, 41.000], ["M9", 102.340, 43.000],
    ["M9", 102.340, 77.000], ["M9", 102.340, 79.000], ["M9", 102.340, 81.000], ["M9", 102.340, 83.000], ["M9", 102.340, 85.000], ["M9", 102.340, 87.000], ["M9", 102.340, 89.000], ["M9", 102.340, 91.000], ["M9", 102.340, 93.000],
    ["M9", 102.340, 127.000], ["M9", 102.340, 129.000], ["M9", 102.340, 131.000], ["M9", 102.340, 133.000], ["M9", 102.340, 135.000], ["M9", 102.340, 137.000], ["M9", 102.340, 139.000], ["M9", 102.340, 141.000], ["M9", 102.340, 143.000],
    ["M9", 102.340, 177.000], ["M9", 102.340, 179.000], ["M9", 102.340, 181.000], ["M9", 102.340, 183.000], ["M9", 102.340, 185.000], ["M9", 102.340, 187.000], ["M9", 102.340, 189.000], ["M9", 102.340, 191.000], ["M9", 102.340, 193.000],
    ["M9", 102.340, 227.000], ["M9", 102.340, 229.000], ["M9", 102.340, 231.000], ["M9", 102.340, 233.000], ["M9", 102.340, 235.000], ["M9", 102.340, 237.000], ["M9", 102.340, 239.000], ["M9", 102.340, 241.000], ["M9", 102.340, 243.000],
    ["M9", 156.340, 27.000], ["M9", 156.340, 29.000], ["M9", 156.340, 31.000], ["M9", 156.340, 33.000], ["M9", 156.340, 35.000], ["M9", 156.340, 37.000], ["M9", 156.340, 39.000], ["M9", 156.340, 41.000], ["M9", 156.340, 43.000], ["M9", 145.540, 27.000], ["M9", 145.540, 29.000], ["M9", 145.540, 31.000], ["M9", 145.540, 33.000], ["M9", 145.540, 35.000], ["M9", 145.540, 37.000], ["M9", 145.540, 39.000], ["M9", 145.540, 41.000], ["M9", 145.540, 43.000],
    ["M9", 156.340, 77.000], ["M9", 156.340, 79.000], ["M9", 156.340, 81.000], ["M9", 156.340, 83.000], ["M9", 156.340, 85.000], ["M9", 156.340, 87.000], ["M9", 156.340, 89.000], ["M9", 156.340, 91.000], ["M9", 156.340, 93.000], ["M9", 145.540, 77.000], ["M9", 145.540, 79.000], ["M9", 145.540, 81.000], ["M9", 145.540, 83.000], ["M9", 145.540, 85.000], ["M9", 145.540, 87.000], ["M9", 145.540, 89.000], ["M9", 145.540, 91.000], ["M9", 145.540, 93.000],
    ["M9", 156.340, 127.000], ["M9", 156.340, 129.000], ["M9", 156.340, 131.000], ["M9", 156.340, 133.000], ["M9", 156.340, 135.000], ["M9", 156.340, 137.000], ["M9", 156.340, 139.000], ["M9", 156.340, 141.000], ["M9", 156.340, 143.000], ["M9", 145.540, 127.000], ["M9", 145.540, 129.000], ["M9", 145.540, 131.000], ["M9", 145.540, 133.000], ["M9", 145.540, 135.000], ["M9", 145.540, 137.000], ["M9", 145.540, 139.000], ["M9", 145.540, 141.000], ["M9", 145.540, 143.000],
    ["M9", 156.340, 177.000], ["M9", 156.340, 179.000], ["M9", 156.340, 181.000], ["M9", 156.340, 183.000], ["M9", 156.340, 185.000], ["M9", 156.340, 187.000], ["M9", 156.340, 189.000], ["M9", 156.340, 191.000], ["M9", 156.340, 193.000], ["M9", 145.540, 177.000], ["M9", 145.540, 179.000], ["M9", 145.540, 181.000], ["M9", 145.540, 183.000], ["M9", 145.540, 185.000], ["M9", 145.540, 187.000], ["M9", 145.540, 189.000], ["M9", 145.540, 191.000], ["M9", 145.540, 193.000],
    ["M9", 156.340, 227.000], ["M9", 156.340, 229.000], ["M9", 156.340, 231.000], ["M9", 156.340, 233.000], ["M9", 156.340, 235.000], ["M9", 156.340, 237.000], ["M9", 156.340, 239.000], ["M9", 156.340, 241.000], ["M9", 156.340, 243.000], ["M9", 145.540, 227.000], ["M9", 145.540, 229.000], ["M9", 145.540, 231.000], ["M9", 145.540, 233.000], ["M9", 145.540, 235.000], ["M9", 145.540, 237.000], ["M9", 145.540, 239.000], ["M9", 145.540, 241.000], ["M9", 145.540, 243.000],
    ["M9", 199.540, 27.000], ["M9", 199.540, 29.000], ["M9", 199.540, 31.000], ["M9", 199.540, 33.000], ["M9", 199.540, 35.000], ["M9", 199.540, 37.000], ["M9", 199.540, 39.000], ["M9", 199.540, 41.000], ["M9", 199.540, 43.000],
    ["M9", 199.540, 77.000], ["M9", 199.540, 79.000], ["M9", 199.540, 81.000], ["M9", 199.540, 83.000], ["M9", 199.540, 85.000], ["M9", 199.540, 87.000], ["M9", 199.540, 89.000], ["M9", 199.540, 91.000], ["M9", 199.540, 93.000],
    ["M9", 199.540, 127.000], ["M9", 199.540, 129.000], ["M9", 199.540, 131.000], ["M9", 199.540, 133.000], ["M9", 199.540, 135.000], ["M9", 199.540, 137.000], ["M9", 199.540, 139.000], ["M9", 199.540, 141.000], ["M9", 199.540, 143.000],
    ["M9", 199.540, 177.000], ["M9", 199.540, 179.000], ["M9", 199.540, 181.000], ["M9", 199.540, 183.000], ["M9", 199.540, 185.000], ["M9", 199.540, 187.000], ["M9", 199.540, 189.000], ["M9", 199.540, 191.000], ["M9", 199.540, 193.000],
    ["M9", 199.540, 227.000], ["M9", 199.540, 229.000], ["M9", 199.540, 231.000], ["M9", 199.540, 233.000], ["M9", 199.540, 235.000], ["M9", 199.540, 237.000], ["M9", 199.540, 239.000], ["M9", 199.540, 241.000], ["M9", 199.540, 243.000],
]
# VSS: 25 bumps, the one by the centre of the spine at 125.36, 135.00 um
sources.VSS = [
    ["M9", 24.140, 27.000], ["M9", 24.140, 29.000], ["M9", 24.140, 31.000], ["M9", 24.140, 33.000], ["M9", 24.140, 35.000], ["M9", 24.140, 37.000], ["M9", 24.140, 39.000], ["M9", 24.140, 41.000], ["M9", 24.140, 43.000],
    ["M9", 24.140, 77.000], ["M9", 24.140, 79.000], ["M9", 24.140, 81.000], ["M9", 24.140, 83.000], ["M9", 24.140, 85.000], ["M9", 24.140, 87.000], ["M9", 24.140, 89.000], ["M9", 24.140, 91.000], ["M9", 24.140, 93.000],
    ["M9", 24.140, 127.000], ["M9", 24.140, 129.000], ["M9", 24.140, 131.000], ["M9", 24.140, 133.000], ["M9", 24.140, 135.000], ["M9", 24.140, 137.000], ["M9", 24.140, 139.000], ["M9", 24.140, 141.000], ["M9", 24.140, 143.000],
    ["M9", 24.140, 177.000], ["M9", 24.140, 179.000], ["M9", 24.140, 181.000], ["M9", 24.140, 183.000], ["M9", 24.140, 185.000], ["M9", 24.140, 187.000], ["M9", 24.140, 189.000], ["M9", 24.140, 191.000], ["M9", 24.140, 193.000],
    ["M9", 24.140, 227.000], ["M9", 24.140, 229.000], ["M9", 24.140, 231.000], ["M9", 24.140, 233.000], ["M9", 24.140, 235.000], ["M9", 24.140, 237.000], ["M9", 24.140, 239.000], ["M9", 24.140, 241.000], ["M9", 24.140, 243.000],
    ["M9", 78.140, 27.000], ["M9", 78.140, 29.000], ["M9", 78.140, 31.000], ["M9", 78.140, 33.000], ["M9", 78.140, 35.000], ["M9", 78.140, 37.000], ["M9", 78.140, 39.000], ["M9", 78.140, 41.000], ["M9", 78.140, 43.000],
    ["M9", 78.140, 77.000], ["M9", 78.140, 79.000], ["M9", 78.140, 81.000], ["M9", 78.140, 83.000], ["M9", 78.140, 85.000], ["M9", 78.140, 87.000], ["M9", 78.140, 89.000], ["M9", 78.140, 91.000], ["M9", 78.140, 93.000],
    ["M9", 78.140, 127.000], ["M9", 78.140, 129.000], ["M9", 78.140, 131.000], ["M9", 78.140, 133.000], ["M9", 78.140, 135.000], ["M9", 78.140, 137.000], ["M9", 78.140, 139.000], ["M9", 78.140, 141.000], ["M9", 78.140, 143.000],
    ["M9", 78.140, 177.000], ["M9", 78.140, 179.000], ["M9", 78.140, 181.000], ["M9", 78.140, 183.000], ["M9", 78.140, 185.000], ["M9", 78.140, 187.000], ["M9", 78.140, 189.000], ["M9", 78.140, 191.000], ["M9", 78.140, 193.000],
    ["M9", 78.140, 227.000], ["M9", 78.140, 229.000], ["M9", 78.140, 231.000], ["M9", 78.140, 233.000], ["M9", 78.140, 235.000], ["M9", 78.140, 237.000], ["M9", 78.140, 239.000], ["M9", 78.140, 241.000], ["M9", 78.140, 243.000],
    ["M9", 132.140, 27.000], ["M9", 132.140, 29.000], ["M9", 132.140, 31.000], ["M9", 132.140, 33.000], ["M9", 132.140, 35.000], ["M9", 132.140, 37.000], ["M9", 132.140, 39.000], ["M9", 132.140, 41.000], ["M9", 132.140, 43.000], ["M9", 121.340, 27.000], ["M9", 121.340, 29.000], ["M9", 121.340, 31.000], ["M9", 121.340, 33.000], ["M9", 121.340, 35.000], ["M9", 121.340, 37.000], ["M9", 121.340, 39.000], ["M9", 121.340, 41.000], ["M9", 121.340, 43.000],
    ["M9", 132.140, 77.000], ["M9", 132.140, 79.000], ["M9", 132.140, 81.000], ["M9", 132.140, 83.000], ["M9", 132.140, 85.000], ["M9", 132.140, 87.000], ["M9", 132.140, 89.000], ["M9", 132.140, 91.000], ["M9", 132.140, 93.000], ["M9", 121.340, 77.000], ["M9", 121.340, 79.000], ["M9", 121.340, 81.000], ["M9", 121.340, 83.000], ["M9", 121.340, 85.000], ["M9", 121.340, 87.000], ["M9", 121.340, 89.000], ["M9", 121.340, 91.000], ["M9", 121.340, 93.000],
    ["M9", 132.140, 127.000], ["M9", 132.140, 129.000], ["M9", 132.140, 131.000], ["M9", 132.140, 133.000], ["M9", 132.140, 135.000], ["M9", 132.140, 137.000], ["M9", 132.140, 139.000], ["M9", 132.140, 141.000], ["M9", 132.140, 143.000], ["M9", 121.340, 127.000], ["M9", 121.340, 129.000], ["M9", 121.340, 131.000], ["M9", 121.340, 133.000], ["M9", 121.340, 135.000], ["M9", 121.340, 137.000], ["M9", 121.340, 139.000], ["M9", 121.340, 141.000], ["M9", 121.340, 143.000],
    ["M9", 132.140, 177.000], ["M9", 132.140, 179.000], ["M9", 132.140, 181.000], ["M9", 132.140, 183.000], ["M9", 132.140, 185.000], ["M9", 132.140, 187.000], ["M9", 132.140, 189.000], ["M9", 132.140, 191.000], ["M9", 132.140, 193.000], ["M9", 121.340, 177.000], ["M9", 121.340, 179.000], ["M9", 121.340, 181.000], ["M9", 121.340, 183.000], ["M9", 121.340, 185.000], ["M9", 121.340, 187.000], ["M9", 121.340, 189.000], ["M9", 121.340, 191.000], ["M9", 121.340, 193.000],
    ["M9", 132.140, 227.000], ["M9", 132.140, 229.000], ["M9", 132.140, 231.000], ["M9", 132.140, 233.000], ["M9", 132.140, 235.000], ["M9", 132.140, 237.000], ["M9", 132.140, 239.000], ["M9", 132.140, 241.000], ["M9", 132.140, 243.000], ["M9", 121.340, 227.000], ["M9", 121.340, 229.000], ["M9", 121.340, 231.000], ["M9", 121.340, 233.000], ["M9", 121.340, 235.000], ["M9", 121.340, 237.000], ["M9", 121.340, 239.000], ["M9", 121.340, 241.000], ["M9", 121.340, 243.000],
    ["M9", 175.340, 27.000], ["M9", 175.340, 29.000], ["M9", 175.340, 31.000], ["M9", 175.340, 33.000], ["M9", 175.340, 35.000], ["M9", 175.340, 37.000], ["M9", 175.340, 39.000], ["M9", 175.340, 41.000], ["M9", 175.340, 43.000],
    ["M9", 175.340, 77.000], ["M9", 175.340, 79.000], ["M9", 175.340, 81.000], ["M9", 175.340, 83.000], ["M9", 175.340, 85.000], ["M9", 175.340, 87.000], ["M9", 175.340, 89.000], ["M9", 175.340, 91.000], ["M9", 175.340, 93.000],
    ["M9", 175.340, 127.000], ["M9", 175.340, 129.000], ["M9", 175.340, 131.000], ["M9", 175.340, 133.000], ["M9", 175.340, 135.000], ["M9", 175.340, 137.000], ["M9", 175.340, 139.000], ["M9", 175.340, 141.000], ["M9", 175.340, 143.000],
    ["M9", 175.340, 177.000], ["M9", 175.340, 179.000], ["M9", 175.340, 181.000], ["M9", 175.340, 183.000], ["M9", 175.340, 185.000], ["M9", 175.340, 187.000], ["M9", 175.340, 189.000], ["M9", 175.340, 191.000], ["M9", 175.340, 193.000],
    ["M9", 175.340, 227.000], ["M9", 175.340, 229.000], ["M9", 175.340, 231.000], ["M9", 175.340, 233.000], ["M9", 175.340, 235.000], ["M9", 175.340, 237.000], ["M9", 175.340, 239.000], ["M9", 175.340, 241.000], ["M9", 175.340, 243.000],
    ["M9", 218.540, 27.000], ["M9", 218.540, 29.000], ["M9", 218.540, 31.000], ["M9", 218.540, 33.000], ["M9", 218.540, 35.000], ["M9", 218.540, 37.000], ["M9", 218.540, 39.000], ["M9", 218.540, 41.000], ["M9", 218.540, 43.000],
    ["M9", 218.540, 77.000], ["M9", 218.540, 79.000], ["M9", 218.540, 81.000], ["M9", 218.540, 83.000], ["M9", 218.540, 85.000], ["M9", 218.540, 87.000], ["M9", 218.540, 89.000], ["M9", 218.540, 91.000], ["M9", 218.540, 93.000],
    ["M9", 218.540, 127.000], ["M9", 218.540, 129.000], ["M9", 218.540, 131.000], ["M9", 218.540, 133.000], ["M9", 218.540, 135.000], ["M9", 218.540, 137.000], ["M9", 218.540, 139.000], ["M9", 218.540, 141.000], ["M9", 218.540, 143.000],
    ["M9", 218.540, 177.000], ["M9", 218.540, 179.000], ["M9", 218.540, 181.000], ["M9", 218.540, 183.000], ["M9", 218.540, 185.000], ["M9", 218.540, 187.000], ["M9", 218.540, 189.000], ["M9", 218.540, 191.000], ["M9", 218.540, 193.000],
    ["M9", 218.540, 227.000], ["M9", 218.540, 229.000], ["M9", 218.540, 231.000], ["M9", 218.540, 233.000], ["M9", 218.540, 235.000], ["M9", 218.540, 237.000], ["M9", 218.540, 239.000], ["M9", 218.540, 241.000], ["M9", 218.540, 243.000],
]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# the slice views and layout that the top was built with, copied by make top-slice-views
[[macro]]
name = "fic_slice"
lef = "build/fic_top/slice_views/fic_slice.lef"
gds = "build/fic_top/slice_views/fic_slice.gds"
lib = { slow = "build/fic_top/slice_views/fic_slice_slow.lib", fast = "build/fic_top/slice_views/fic_slice_fast.lib", typical = "build/fic_top/slice_views/fic_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fic_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fic_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fic_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the reset pin is asynchronous to core_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# port budgets that the specification leaves to the project
[[timing.port]]
name = ["bist_*"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["spray_mask*"]
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
