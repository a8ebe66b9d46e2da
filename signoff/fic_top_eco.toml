# Written by eco/eco_config.py from signoff/fic_top.toml and the ECO's reports; do not edit.
include = "signoff/fic_top.limits.toml"
design = "design.json"

[files]
synth = "build/fic_top/1_synth.v"
odb = "build/fic_top_eco/9_eco.odb"
gds = "build/fic_top_eco/9_eco.gds"

# Supply bumps at 50 um a rail, VSS half a pitch east of VDD, each given as the source points
# on the M9 straps under its 16 um pad, as make build/fic_top/bump_sources.toml writes them
[power]
# VDD: 25 bumps, the one by the centre of the spine at 100.79, 135.00 um
sources.VDD = [
    ["M9", 5.540, 27.000], ["M9", 5.540, 29.000], ["M9", 5.540, 31.000], ["M9", 5.540, 33.000], ["M9", 5.540, 35.000], ["M9", 5.540, 37.000], ["M9", 5.540, 39.000], ["M9", 5.540, 41.000], ["M9", 5.540, 43.000],
    ["M9", 5.540, 77.000], ["M9", 5.540, 79.000], ["M9", 5.540, 81.000], ["M9", 5.540, 83.000], ["M9", 5.540, 85.000], ["M9", 5.540, 87.000], ["M9", 5.540, 89.000], ["M9", 5.540, 91.000], ["M9", 5.540, 93.000],
    ["M9", 5.540, 127.000], ["M9", 5.540, 129.000], ["M9", 5.540, 131.000], ["M9", 5.540, 133.000], ["M9", 5.540, 135.000], ["M9", 5.540, 137.000], ["M9", 5.540, 139.000], ["M9", 5.540, 141.000], ["M9", 5.540, 143.000],
    ["M9", 5.540, 177.000], ["M9", 5.540, 179.000], ["M9", 5.540, 181.000], ["M9", 5.540, 183.000], ["M9", 5.540, 185.000], ["M9", 5.540, 187.000], ["M9", 5.540, 189.000], ["M9", 5.540, 191.000], ["M9", 5.540, 193.000],
    ["M9", 5.540, 227.000], ["M9", 5.540, 229.000], ["M9", 5.540, 231.000], ["M9", 5.540, 233.000], ["M9", 5.540, 235.000], ["M9", 5.540, 237.000], ["M9", 5.540, 239.000], ["M9", 5.540, 241.000], ["M9", 5.540, 243.000],
    ["M9", 53.540, 27.000], ["M9", 53.540, 29.000], ["M9", 53.540, 31.000], ["M9", 53.540, 33.000], ["M9", 53.540, 35.000], ["M9", 53.540, 37.000], ["M9", 53.540, 39.000], ["M9", 53.540, 41.000], ["M9", 53.540, 43.000], ["M9", 47.540, 27.000], ["M9", 47.540, 29.000], ["M9", 47.540, 31.000], ["M9", 47.540, 33.000], ["M9", 47.540, 35.000], ["M9", 47.540, 37.000], ["M9", 47.540, 39.000], ["M9", 47.540, 41.000], ["M9", 47.540, 43.000],
    ["M9", 53.540, 77.000], ["M9", 53.540, 79.000], ["M9", 53.540, 81.000], ["M9", 53.540, 83.000], ["M9", 53.540, 85.000], ["M9", 53.540, 87.000], ["M9", 53.540, 89.000], ["M9", 53.540, 91.000], ["M9", 53.540, 93.000], ["M9", 47.540, 77.000], ["M9", 47.540, 79.000], ["M9", 47.540, 81.000], ["M9", 47.540, 83.000], ["M9", 47.540, 85.000], ["M9", 47.540, 87.000], ["M9", 47.540, 89.000], ["M9", 47.540, 91.000], ["M9", 47.540, 93.000],
    ["M9", 53.540, 127.000], ["M9", 53.540, 129.000], ["M9", 53.540, 131.000], ["M9", 53.540, 133.000], ["M9", 53.540, 135.000], ["M9", 53.540, 137.000], ["M9", 53.540, 139.000], ["M9", 53.540, 141.000], ["M9", 53.540, 143.000], ["M9", 47.540, 127.000], ["M9", 47.540, 129.000], ["M9", 47.540, 131.000], ["M9", 47.540, 133.000], ["M9", 47.540, 135.000], ["M9", 47.540, 137.000], ["M9", 47.540, 139.000], ["M9", 47.540, 141.000], ["M9", 47.540, 143.000],
    ["M9", 53.540, 177.000], ["M9", 53.540, 179.000], ["M9", 53.540, 181.000], ["M9", 53.540, 183.000], ["M9", 53.540, 185.000], ["M9", 53.540, 187.000], ["M9", 53.540, 189.000], ["M9", 53.540, 191.000], ["M9", 53.540, 193.000], ["M9", 47.540, 177.000], ["M9", 47.540, 179.000], ["M9", 47.540, 181.000], ["M9", 47.540, 183.000], ["M9", 47.540, 185.000], ["M9", 47.540, 187.000], ["M9", 47.540, 189.000], ["M9", 47.540, 191.000], ["M9", 47.540, 193.000],
    ["M9", 53.540, 227.000], ["M9", 53.540, 229.000], ["M9", 53.540, 231.000], ["M9", 53.540, 233.000], ["M9", 53.540, 235.000], ["M9", 53.540, 237.000], ["M9", 53.540, 239.000], ["M9", 53.540, 241.000], ["M9", 53.540, 243.000], ["M9", 47.540, 227.000], ["M9", 47.540, 229.000], ["M9", 47.540, 231.000], ["M9", 47.540, 233.000], ["M9", 47.540, 235.000], ["M9", 47.540, 237.000], ["M9", 47.540, 239.000], ["M9", 47.540, 241.000], ["M9", 47.540, 243.000],
    ["M9", 107.540, 27.000], ["M9", 107.540, 29.000], ["M9", 107.540, 31.000], ["M9", 107.540, 33.000], ["M9", 107.540, 35.000], ["M9", 107.540, 37.000], ["M9", 107.540, 39.000], ["M9", 107.540, 41.000], ["M9", 107.540, 43.000], ["M9", 101.540, 27.000], ["M9", 101.540, 29.000], ["M9", 101.540, 31.000], ["M9", 101.540, 33.000], ["M9", 101.540, 35.000], ["M9", 101.540, 37.000], ["M9", 101.540, 39.000], ["M9", 101.540, 41.000], ["M9", 101.540, 43.000], ["M9", 95.540, 27.000], ["M9", 95.540, 29.000], ["M9", 95.540, 31.000], ["M9", 95.540, 33.000], ["M9", 95.540, 35.000], ["M9", 95.540, 37.000], ["M9", 95.540, 39.000], ["M9", 95.540, 41.000], ["M9", 95.540, 43.000],
    ["M9", 107.540, 77.000], ["M9", 107.540, 79.000], ["M9", 107.540, 81.000], ["M9", 107.540, 83.000], ["M9", 107.540, 85.000], ["M9", 107.540, 87.000], ["M9", 107.540, 89.000], ["M9", 107.540, 91.000], ["M9", 107.540, 93.000], ["M9", 101.540, 77.000], ["M9", 101.540, 79.000], ["M9", 101.540, 81.000], ["M9", 101.540, 83.000], ["M9", 101.540, 85.000], ["M9", 101.540, 87.000], ["M9", 101.540, 89.000], ["M9", 101.540, 91.000], ["M9", 101.540, 93.000], ["M9", 95.540, 77.000], ["M9", 95.540, 79.000], ["M9", 95.540, 81.000], ["M9", 95.540, 83.000], ["M9", 95.540, 85.000], ["M9", 95.540, 87.000], ["M9", 95.540, 89.000], ["M9", 95.540, 91.000], ["M9", 95.540, 93.000],
    ["M9", 107.540, 127.000], ["M9", 107.540, 129.000], ["M9", 107.540, 131.000], ["M9", 107.540, 133.000], ["M9", 107.540, 135.000], ["M9", 107.540, 137.000], ["M9", 107.540, 139.000], ["M9", 107.540, 141.000], ["M9", 107.540, 143.000], ["M9", 101.540, 127.000], ["M9", 101.540, 129.000], ["M9", 101.540, 131.000], ["M9", 101.540, 133.000], ["M9", 101.540, 135.000], ["M9", 101.540, 137.000], ["M9", 101.540, 139.000], ["M9", 101.540, 141.000], ["M9", 101.540, 143.000], ["M9", 95.540, 127.000], ["M9", 95.540, 129.000], ["M9", 95.540, 131.000], ["M9", 95.540, 133.000], ["M9", 95.540, 135.000], ["M9", 95.540, 137.000], ["M9", 95.540, 139.000], ["M9", 95.540, 141.000], ["M9", 95.540, 143.000],
    ["M9", 107.540, 177.000], ["M9", 107.540, 179.000], ["M9", 107.540, 181.000], ["M9", 107.540, 183.000], ["M9", 107.540, 185.000], ["M9", 107.540, 187.000], ["M9", 107.540, 189.000], ["M9", 107.540, 191.000], ["M9", 107.540, 193.000], ["M9", 101.540, 177.000], ["M9", 101.540, 179.000], ["M9", 101.540, 181.000], ["M9", 101.540, 183.000], ["M9", 101.540, 185.000], ["M9", 101.540, 187.000], ["M9", 101.540, 189.000], ["M9", 101.540, 191.000], ["M9", 101.540, 193.000], ["M9", 95.540, 177.000], ["M9", 95.540, 179.000], ["M9", 95.540, 181.000], ["M9", 95.540, 183.000], ["M9", 95.540, 185.000], ["M9", 95.540, 187.000], ["M9", 95.540, 189.000], ["M9", 95.540, 191.000], ["M9", 95.540, 193.000],
    ["M9", 107.540, 227.000], ["M9", 107.540, 229.000], ["M9", 107.540, 231.000], ["M9", 107.540, 233.000], ["M9", 107.540, 235.000], ["M9", 107.540, 237.000], ["M9", 107.540, 239.000], ["M9", 107.540, 241.000], ["M9", 107.540, 243.000], ["M9", 101.540, 227.000], ["M9", 101.540, 229.000], ["M9", 101.540, 231.000], ["M9", 101.540, 233.000], ["M9", 101.540, 235.000], ["M9", 101.540, 237.000], ["M9", 101.540, 239.000], ["M9", 101.540, 241.000], ["M9", 101.540, 243.000], ["M9", 95.540, 227.000], ["M9", 95.540, 229.000], ["M9", 95.540, 231.000], ["M9", 95.540, 233.000], ["M9", 95.540, 235.000], ["M9", 95.540, 237.000], ["M9", 95.540, 239.000], ["M9", 95.540, 241.000], ["M9", 95.540, 243.000],
    ["M9", 155.540, 27.000], ["M9", 155.540, 29.000], ["M9", 155.540, 31.000], ["M9", 155.540, 33.000], ["M9", 155.540, 35.000], ["M9", 155.540, 37.000], ["M9", 155.540, 39.000], ["M9", 155.540, 41.000], ["M9", 155.540, 43.000], ["M9", 149.540, 27.000], ["M9", 149.540, 29.000], ["M9", 149.540, 31.000], ["M9", 149.540, 33.000], ["M9", 149.540, 35.000], ["M9", 149.540, 37.000], ["M9", 149.540, 39.000], ["M9", 149.540, 41.000], ["M9", 149.540, 43.000], ["M9", 143.540, 27.000], ["M9", 143.540, 29.000], ["M9", 143.540, 31.000], ["M9", 143.540, 33.000], ["M9", 143.540, 35.000], ["M9", 143.540, 37.000], ["M9", 143.540, 39.000], ["M9", 143.540, 41.000], ["M9", 143.540, 43.000],
    ["M9", 155.540, 77.000], ["M9", 155.540, 79.000], ["M9", 155.540, 81.000], ["M9", 155.540, 83.000], ["M9", 155.540, 85.000], ["M9", 155.540, 87.000], ["M9", 155.540, 89.000], ["M9", 155.540, 91.000], ["M9", 155.540, 93.000], ["M9", 149.540, 77.000], ["M9", 149.540, 79.000], ["M9", 149.540, 81.000], ["M9", 149.540, 83.000], ["M9", 149.540, 85.000], ["M9", 149.540, 87.000], ["M9", 149.540, 89.000], ["M9", 149.540, 91.000], ["M9", 149.540, 93.000], ["M9", 143.540, 77.000], ["M9", 143.540, 79.000], ["M9", 143.540, 81.000], ["M9", 143.540, 83.000], ["M9", 143.540, 85.000], ["M9", 143.540, 87.000], ["M9", 143.540, 89.000], ["M9", 143.540, 91.000], ["M9", 143.540, 93.000],
    ["M9", 155.540, 127.000], ["M9", 155.540, 129.000], ["M9", 155.540, 131.000], ["M9", 155.540, 133.000], ["M9", 155.540, 135.000], ["M9", 155.540, 137.000], ["M9", 155.540, 139.000], ["M9", 155.540, 141.000], ["M9", 155.540, 143.000], ["M9", 149.540, 127.000], ["M9", 149.540, 129.000], ["M9", 149.540, 131.000], ["M9", 149.540, 133.000], ["M9", 149.540, 135.000], ["M9", 149.540, 137.000], ["M9", 149.540, 139.000], ["M9", 149.540, 141.000], ["M9", 149.540, 143.000], ["M9", 143.540, 127.000], ["M9", 143.540, 129.000], ["M9", 143.540, 131.000], ["M9", 143.540, 133.000], ["M9", 143.540, 135.000], ["M9", 143.540, 137.000], ["M9", 143.540, 139.000], ["M9", 143.540, 141.000], ["M9", 143.540, 143.000],
    ["M9", 155.540, 177.000], ["M9", 155.540, 179.000], ["M9", 155.540, 181.000], ["M9", 155.540, 183.000], ["M9", 155.540, 185.000], ["M9", 155.540, 187.000], ["M9", 155.540, 189.000], ["M9", 155.540, 191.000], ["M9", 155.540, 193.000], ["M9", 149.540, 177.000], ["M9", 149.540, 179.000], ["M9", 149.540, 181.000], ["M9", 149.540, 183.000], ["M9", 149.540, 185.000], ["M9", 149.540, 187.000], ["M9", 149.540, 189.000], ["M9", 149.540, 191.000], ["M9", 149.540, 193.000], ["M9", 143.540, 177.000], ["M9", 143.540, 179.000], ["M9", 143.540, 181.000], ["M9", 143.540, 183.000], ["M9", 143.540, 185.000], ["M9", 143.540, 187.000], ["M9", 143.540, 189.000], ["M9", 143.540, 191.000], ["M9", 143.540, 193.000],
    ["M9", 155.540, 227.000], ["M9", 155.540, 229.000], ["M9", 155.540, 231.000], ["M9", 155.540, 233.000], ["M9", 155.540, 235.000], ["M9", 155.540, 237.000], ["M9", 155.540, 239.000], ["M9", 155.540, 241.000], ["M9", 155.540, 243.000], ["M9", 149.540, 227.000], ["M9", 149.540, 229.000], ["M9", 149.540, 231.000], ["M9", 149.540, 233.000], ["M9", 149.540, 235.000], ["M9", 149.540, 237.000], ["M9", 149.540, 239.000], ["M9", 149.540, 241.000], ["M9", 149.540, 243.000], ["M9", 143.540, 227.000], ["M9", 143.540, 229.000], ["M9", 143.540, 231.000], ["M9", 143.540, 233.000], ["M9", 143.540, 235.000], ["M9", 143.540, 237.000], ["M9", 143.540, 239.000], ["M9", 143.540, 241.000], ["M9", 143.540, 243.000],
    ["M9", 203.540, 27.000], ["M9", 203.540, 29.000], ["M9", 203.540, 31.000], ["M9", 203.540, 33.000], ["M9", 203.540, 35.000], ["M9", 203.540, 37.000], ["M9", 203.540, 39.000], ["M9", 203.540, 41.000], ["M9", 203.540, 43.000], ["M9", 197.540, 27.000], ["M9", 197.540, 29.000], ["M9", 197.540, 31.000], ["M9", 197.540, 33.000], ["M9", 197.540, 35.000], ["M9", 197.540, 37.000], ["M9", 197.540, 39.000], ["M9", 197.540, 41.000], ["M9", 197.540, 43.000],
    ["M9", 203.540, 77.000], ["M9", 203.540, 79.000], ["M9", 203.540, 81.000], ["M9", 203.540, 83.000], ["M9", 203.540, 85.000], ["M9", 203.540, 87.000], ["M9", 203.540, 89.000], ["M9", 203.540, 91.000], ["M9", 203.540, 93.000], ["M9", 197.540, 77.000], ["M9", 197.540, 79.000], ["M9", 197.540, 81.000], ["M9", 197.540, 83.000], ["M9", 197.540, 85.000], ["M9", 197.540, 87.000], ["M9", 197.540, 89.000], ["M9", 197.540, 91.000], ["M9", 197.540, 93.000],
    ["M9", 203.540, 127.000], ["M9", 203.540, 129.000], ["M9", 203.540, 131.000], ["M9", 203.540, 133.000], ["M9", 203.540, 135.000], ["M9", 203.540, 137.000], ["M9", 203.540, 139.000], ["M9", 203.540, 141.000], ["M9", 203.540, 143.000], ["M9", 197.540, 127.000], ["M9", 197.540, 129.000], ["M9", 197.540, 131.000], ["M9", 197.540, 133.000], ["M9", 197.540, 135.000], ["M9", 197.540, 137.000], ["M9", 197.540, 139.000], ["M9", 197.540, 141.000], ["M9", 197.540, 143.000],
    ["M9", 203.540, 177.000], ["M9", 203.540, 179.000], ["M9", 203.540, 181.000], ["M9", 203.540, 183.000], ["M9", 203.540, 185.000], ["M9", 203.540, 187.000], ["M9", 203.540, 189.000], ["M9", 203.540, 191.000], ["M9", 203.540, 193.000], ["M9", 197.540, 177.000], ["M9", 197.540, 179.000], ["M9", 197.540, 181.000], ["M9", 197.540, 183.000], ["M9", 197.540, 185.000], ["M9", 197.540, 187.000], ["M9", 197.540, 189.000], ["M9", 197.540, 191.000], ["M9", 197.540, 193.000],
    ["M9", 203.540, 227.000], ["M9", 203.540, 229.000], ["M9", 203.540, 231.000], ["M9", 203.540, 233.000], ["M9", 203.540, 235.000], ["M9", 203.540, 237.000], ["M9", 203.540, 239.000], ["M9", 203.540, 241.000], ["M9", 203.540, 243.000], ["M9", 197.540, 227.000], ["M9", 197.540, 229.000], ["M9", 197.540, 231.000], ["M9", 197.540, 233.000], ["M9", 197.540, 235.000], ["M9", 197.540, 237.000], ["M9", 197.540, 239.000], ["M9", 197.540, 241.000], ["M9", 197.540, 243.000],
]
# VSS: 25 bumps, the one by the centre of the spine at 125.79, 135.00 um
sources.VSS = [
    ["M9", 32.540, 27.000], ["M9", 32.540, 29.000], ["M9", 32.540, 31.000], ["M9", 32.540, 33.000], ["M9", 32.540, 35.000], ["M9", 32.540, 37.000], ["M9", 32.540, 39.000], ["M9", 32.540, 41.000], ["M9", 32.540, 43.000], ["M9", 26.540, 27.000], ["M9", 26.540, 29.000], ["M9", 26.540, 31.000], ["M9", 26.540, 33.000], ["M9", 26.540, 35.000], ["M9", 26.540, 37.000], ["M9", 26.540, 39.000], ["M9", 26.540, 41.000], ["M9", 26.540, 43.000], ["M9", 20.540, 27.000], ["M9", 20.540, 29.000], ["M9", 20.540, 31.000], ["M9", 20.540, 33.000], ["M9", 20.540, 35.000], ["M9", 20.540, 37.000], ["M9", 20.540, 39.000], ["M9", 20.540, 41.000], ["M9", 20.540, 43.000],
    ["M9", 32.540, 77.000], ["M9", 32.540, 79.000], ["M9", 32.540, 81.000], ["M9", 32.540, 83.000], ["M9", 32.540, 85.000], ["M9", 32.540, 87.000], ["M9", 32.540, 89.000], ["M9", 32.540, 91.000], ["M9", 32.540, 93.000], ["M9", 26.540, 77.000], ["M9", 26.540, 79.000], ["M9", 26.540, 81.000], ["M9", 26.540, 83.000], ["M9", 26.540, 85.000], ["M9", 26.540, 87.000], ["M9", 26.540, 89.000], ["M9", 26.540, 91.000], ["M9", 26.540, 93.000], ["M9", 20.540, 77.000], ["M9", 20.540, 79.000], ["M9", 20.540, 81.000], ["M9", 20.540, 83.000], ["M9", 20.540, 85.000], ["M9", 20.540, 87.000], ["M9", 20.540, 89.000], ["M9", 20.540, 91.000], ["M9", 20.540, 93.000],
    ["M9", 32.540, 127.000], ["M9", 32.540, 129.000], ["M9", 32.540, 131.000], ["M9", 32.540, 133.000], ["M9", 32.540, 135.000], ["M9", 32.540, 137.000], ["M9", 32.540, 139.000], ["M9", 32.540, 141.000], ["M9", 32.540, 143.000], ["M9", 26.540, 127.000], ["M9", 26.540, 129.000], ["M9", 26.540, 131.000], ["M9", 26.540, 133.000], ["M9", 26.540, 135.000], ["M9", 26.540, 137.000], ["M9", 26.540, 139.000], ["M9", 26.540, 141.000], ["M9", 26.540, 143.000], ["M9", 20.540, 127.000], ["M9", 20.540, 129.000], ["M9", 20.540, 131.000], ["M9", 20.540, 133.000], ["M9", 20.540, 135.000], ["M9", 20.540, 137.000], ["M9", 20.540, 139.000], ["M9", 20.540, 141.000], ["M9", 20.540, 143.000],
    ["M9", 32.540, 177.000], ["M9", 32.540, 179.000], ["M9", 32.540, 181.000], ["M9", 32.540, 183.000], ["M9", 32.540, 185.000], ["M9", 32.540, 187.000], ["M9", 32.540, 189.000], ["M9", 32.540, 191.000], ["M9", 32.540, 193.000], ["M9", 26.540, 177.000], ["M9", 26.540, 179.000], ["M9", 26.540, 181.000], ["M9", 26.540, 183.000], ["M9", 26.540, 185.000], ["M9", 26.540, 187.000], ["M9", 26.540, 189.000], ["M9", 26.540, 191.000], ["M9", 26.540, 193.000], ["M9", 20.540, 177.000], ["M9", 20.540, 179.000], ["M9", 20.540, 181.000], ["M9", 20.540, 183.000], ["M9", 20.540, 185.000], ["M9", 20.540, 187.000], ["M9", 20.540, 189.000], ["M9", 20.540, 191.000], ["M9", 20.540, 193.000],
    ["M9", 32.540, 227.000], ["M9", 32.540, 229.000], ["M9", 32.540, 231.000], ["M9", 32.540, 233.000], ["M9", 32.540, 235.000], ["M9", 32.540, 237.000], ["M9", 32.540, 239.000], ["M9", 32.540, 241.000], ["M9", 32.540, 243.000], ["M9", 26.540, 227.000], ["M9", 26.540, 229.000], ["M9", 26.540, 231.000], ["M9", 26.540, 233.000], ["M9", 26.540, 235.000], ["M9", 26.540, 237.000], ["M9", 26.540, 239.000], ["M9", 26.540, 241.000], ["M9", 26.540, 243.000], ["M9", 20.540, 227.000], ["M9", 20.540, 229.000], ["M9", 20.540, 231.000], ["M9", 20.540, 233.000], ["M9", 20.540, 235.000], ["M9", 20.540, 237.000], ["M9", 20.540, 239.000], ["M9", 20.540, 241.000], ["M9", 20.540, 243.000],
    ["M9", 80.540, 27.000], ["M9", 80.540, 29.000], ["M9", 80.540, 31.000], ["M9", 80.540, 33.000], ["M9", 80.540, 35.000], ["M9", 80.540, 37.000], ["M9", 80.540, 39.000], ["M9", 80.540, 41.000], ["M9", 80.540, 43.000], ["M9", 74.540, 27.000], ["M9", 74.540, 29.000], ["M9", 74.540, 31.000], ["M9", 74.540, 33.000], ["M9", 74.540, 35.000], ["M9", 74.540, 37.000], ["M9", 74.540, 39.000], ["M9", 74.540, 41.000], ["M9", 74.540, 43.000], ["M9", 68.540, 27.000], ["M9", 68.540, 29.000], ["M9", 68.540, 31.000], ["M9", 68.540, 33.000], ["M9", 68.540, 35.000], ["M9", 68.540, 37.000], ["M9", 68.540, 39.000], ["M9", 68.540, 41.000], ["M9", 68.540, 43.000],
    ["M9", 80.540, 77.000], ["M9", 80.540, 79.000], ["M9", 80.540, 81.000], ["M9", 80.540, 83.000], ["M9", 80.540, 85.000], ["M9", 80.540, 87.000], ["M9", 80.540, 89.000], ["M9", 80.540, 91.000], ["M9", 80.540, 93.000], ["M9", 74.540, 77.000], ["M9", 74.540, 79.000], ["M9", 74.540, 81.000], ["M9", 74.540, 83.000], ["M9", 74.540, 85.000], ["M9", 74.540, 87.000], ["M9", 74.540, 89.000], ["M9", 74.540, 91.000], ["M9", 74.540, 93.000], ["M9", 68.540, 77.000], ["M9", 68.540, 79.000], ["M9", 68.540, 81.000], ["M9", 68.540, 83.000], ["M9", 68.540, 85.000], ["M9", 68.540, 87.000], ["M9", 68.540, 89.000], ["M9", 68.540, 91.000], ["M9", 68.540, 93.000],
    ["M9", 80.540, 127.000], ["M9", 80.540, 129.000], ["M9", 80.540, 131.000], ["M9", 80.540, 133.000], ["M9", 80.540, 135.000], ["M9", 80.540, 137.000], ["M9", 80.540, 139.000], ["M9", 80.540, 141.000], ["M9", 80.540, 143.000], ["M9", 74.540, 127.000], ["M9", 74.540, 129.000], ["M9", 74.540, 131.000], ["M9", 74.540, 133.000], ["M9", 74.540, 135.000], ["M9", 74.540, 137.000], ["M9", 74.540, 139.000], ["M9", 74.540, 141.000], ["M9", 74.540, 143.000], ["M9", 68.540, 127.000], ["M9", 68.540, 129.000], ["M9", 68.540, 131.000], ["M9", 68.540, 133.000], ["M9", 68.540, 135.000], ["M9", 68.540, 137.000], ["M9", 68.540, 139.000], ["M9", 68.540, 141.000], ["M9", 68.540, 143.000],
    ["M9", 80.540, 177.000], ["M9", 80.540, 179.000], ["M9", 80.540, 181.000], ["M9", 80.540, 183.000], ["M9", 80.540, 185.000], ["M9", 80.540, 187.000], ["M9", 80.540, 189.000], ["M9", 80.540, 191.000], ["M9", 80.540, 193.000], ["M9", 74.540, 177.000], ["M9", 74.540, 179.000], ["M9", 74.540, 181.000], ["M9", 74.540, 183.000], ["M9", 74.540, 185.000], ["M9", 74.540, 187.000], ["M9", 74.540, 189.000], ["M9", 74.540, 191.000], ["M9", 74.540, 193.000], ["M9", 68.540, 177.000], ["M9", 68.540, 179.000], ["M9", 68.540, 181.000], ["M9", 68.540, 183.000], ["M9", 68.540, 185.000], ["M9", 68.540, 187.000], ["M9", 68.540, 189.000], ["M9", 68.540, 191.000], ["M9", 68.540, 193.000],
    ["M9", 80.540, 227.000], ["M9", 80.540, 229.000], ["M9", 80.540, 231.000], ["M9", 80.540, 233.000], ["M9", 80.540, 235.000], ["M9", 80.540, 237.000], ["M9", 80.540, 239.000], ["M9", 80.540, 241.000], ["M9", 80.540, 243.000], ["M9", 74.540, 227.000], ["M9", 74.540, 229.000], ["M9", 74.540, 231.000], ["M9", 74.540, 233.000], ["M9", 74.540, 235.000], ["M9", 74.540, 237.000], ["M9", 74.540, 239.000], ["M9", 74.540, 241.000], ["M9", 74.540, 243.000], ["M9", 68.540, 227.000], ["M9", 68.540, 229.000], ["M9", 68.540, 231.000], ["M9", 68.540, 233.000], ["M9", 68.540, 235.000], ["M9", 68.540, 237.000], ["M9", 68.540, 239.000], ["M9", 68.540, 241.000], ["M9", 68.540, 243.000],
    ["M9", 128.540, 27.000], ["M9", 128.540, 29.000], ["M9", 128.540, 31.000], ["M9", 128.540, 33.000], ["M9", 128.540, 35.000], ["M9", 128.540, 37.000], ["M9", 128.540, 39.000], ["M9", 128.540, 41.000], ["M9", 128.540, 43.000], ["M9", 122.540, 27.000], ["M9", 122.540, 29.000], ["M9", 122.540, 31.000], ["M9", 122.540, 33.000], ["M9", 122.540, 35.000], ["M9", 122.540, 37.000], ["M9", 122.540, 39.000], ["M9", 122.540, 41.000], ["M9", 122.540, 43.000],
    ["M9", 128.540, 77.000], ["M9", 128.540, 79.000], ["M9", 128.540, 81.000], ["M9", 128.540, 83.000], ["M9", 128.540, 85.000], ["M9", 128.540, 87.000], ["M9", 128.540, 89.000], ["M9", 128.540, 91.000], ["M9", 128.540, 93.000], ["M9", 122.540, 77.000], ["M9", 122.540, 79.000], ["M9", 122.540, 81.000], ["M9", 122.540, 83.000], ["M9", 122.540, 85.000], ["M9", 122.540, 87.000], ["M9", 122.540, 89.000], ["M9", 122.540, 91.000], ["M9", 122.540, 93.000],
    ["M9", 128.540, 127.000], ["M9", 128.540, 129.000], ["M9", 128.540, 131.000], ["M9", 128.540, 133.000], ["M9", 128.540, 135.000], ["M9", 128.540, 137.000], ["M9", 128.540, 139.000], ["M9", 128.540, 141.000], ["M9", 128.540, 143.000], ["M9", 122.540, 127.000], ["M9", 122.540, 129.000], ["M9", 122.540, 131.000], ["M9", 122.540, 133.000], ["M9", 122.540, 135.000], ["M9", 122.540, 137.000], ["M9", 122.540, 139.000], ["M9", 122.540, 141.000], ["M9", 122.540, 143.000],
    ["M9", 128.540, 177.000], ["M9", 128.540, 179.000], ["M9", 128.540, 181.000], ["M9", 128.540, 183.000], ["M9", 128.540, 185.000], ["M9", 128.540, 187.000], ["M9", 128.540, 189.000], ["M9", 128.540, 191.000], ["M9", 128.540, 193.000], ["M9", 122.540, 177.000], ["M9", 122.540, 179.000], ["M9", 122.540, 181.000], ["M9", 122.540, 183.000], ["M9", 122.540, 185.000], ["M9", 122.540, 187.000], ["M9", 122.540, 189.000], ["M9", 122.540, 191.000], ["M9", 122.540, 193.000],
    ["M9", 128.540, 227.000], ["M9", 128.540, 229.000], ["M9", 128.540, 231.000], ["M9", 128.540, 233.000], ["M9", 128.540, 235.000], ["M9", 128.540, 237.000], ["M9", 128.540, 239.000], ["M9", 128.540, 241.000], ["M9", 128.540, 243.000], ["M9", 122.540, 227.000], ["M9", 122.540, 229.000], ["M9", 122.540, 231.000], ["M9", 122.540, 233.000], ["M9", 122.540, 235.000], ["M9", 122.540, 237.000], ["M9", 122.540, 239.000], ["M9", 122.540, 241.000], ["M9", 122.540, 243.000],
    ["M9", 182.540, 27.000], ["M9", 182.540, 29.000], ["M9", 182.540, 31.000], ["M9", 182.540, 33.000], ["M9", 182.540, 35.000], ["M9", 182.540, 37.000], ["M9", 182.540, 39.000], ["M9", 182.540, 41.000], ["M9", 182.540, 43.000], ["M9", 176.540, 27.000], ["M9", 176.540, 29.000], ["M9", 176.540, 31.000], ["M9", 176.540, 33.000], ["M9", 176.540, 35.000], ["M9", 176.540, 37.000], ["M9", 176.540, 39.000], ["M9", 176.540, 41.000], ["M9", 176.540, 43.000], ["M9", 170.540, 27.000], ["M9", 170.540, 29.000], ["M9", 170.540, 31.000], ["M9", 170.540, 33.000], ["M9", 170.540, 35.000], ["M9", 170.540, 37.000], ["M9", 170.540, 39.000], ["M9", 170.540, 41.000], ["M9", 170.540, 43.000],
    ["M9", 182.540, 77.000], ["M9", 182.540, 79.000], ["M9", 182.540, 81.000], ["M9", 182.540, 83.000], ["M9", 182.540, 85.000], ["M9", 182.540, 87.000], ["M9", 182.540, 89.000], ["M9", 182.540, 91.000], ["M9", 182.540, 93.000], ["M9", 176.540, 77.000], ["M9", 176.540, 79.000], ["M9", 176.540, 81.000], ["M9", 176.540, 83.000], ["M9", 176.540, 85.000], ["M9", 176.540, 87.000], ["M9", 176.540, 89.000], ["M9", 176.540, 91.000], ["M9", 176.540, 93.000], ["M9", 170.540, 77.000], ["M9", 170.540, 79.000], ["M9", 170.540, 81.000], ["M9", 170.540, 83.000], ["M9", 170.540, 85.000], ["M9", 170.540, 87.000], ["M9", 170.540, 89.000], ["M9", 170.540, 91.000], ["M9", 170.540, 93.000],
    ["M9", 182.540, 127.000], ["M9", 182.540, 129.000], ["M9", 182.540, 131.000], ["M9", 182.540, 133.000], ["M9", 182.540, 135.000], ["M9", 182.540, 137.000], ["M9", 182.540, 139.000], ["M9", 182.540, 141.000], ["M9", 182.540, 143.000], ["M9", 176.540, 127.000], ["M9", 176.540, 129.000], ["M9", 176.540, 131.000], ["M9", 176.540, 133.000], ["M9", 176.540, 135.000], ["M9", 176.540, 137.000], ["M9", 176.540, 139.000], ["M9", 176.540, 141.000], ["M9", 176.540, 143.000], ["M9", 170.540, 127.000], ["M9", 170.540, 129.000], ["M9", 170.540, 131.000], ["M9", 170.540, 133.000], ["M9", 170.540, 135.000], ["M9", 170.540, 137.000], ["M9", 170.540, 139.000], ["M9", 170.540, 141.000], ["M9", 170.540, 143.000],
    ["M9", 182.540, 177.000], ["M9", 182.540, 179.000], ["M9", 182.540, 181.000], ["M9", 182.540, 183.000], ["M9", 182.540, 185.000], ["M9", 182.540, 187.000], ["M9", 182.540, 189.000], ["M9", 182.540, 191.000], ["M9", 182.540, 193.000], ["M9", 176.540, 177.000], ["M9", 176.540, 179.000], ["M9", 176.540, 181.000], ["M9", 176.540, 183.000], ["M9", 176.540, 185.000], ["M9", 176.540, 187.000], ["M9", 176.540, 189.000], ["M9", 176.540, 191.000], ["M9", 176.540, 193.000], ["M9", 170.540, 177.000], ["M9", 170.540, 179.000], ["M9", 170.540, 181.000], ["M9", 170.540, 183.000], ["M9", 170.540, 185.000], ["M9", 170.540, 187.000], ["M9", 170.540, 189.000], ["M9", 170.540, 191.000], ["M9", 170.540, 193.000],
    ["M9", 182.540, 227.000], ["M9", 182.540, 229.000], ["M9", 182.540, 231.000], ["M9", 182.540, 233.000], ["M9", 182.540, 235.000], ["M9", 182.540, 237.000], ["M9", 182.540, 239.000], ["M9", 182.540, 241.000], ["M9", 182.540, 243.000], ["M9", 176.540, 227.000], ["M9", 176.540, 229.000], ["M9", 176.540, 231.000], ["M9", 176.540, 233.000], ["M9", 176.540, 235.000], ["M9", 176.540, 237.000], ["M9", 176.540, 239.000], ["M9", 176.540, 241.000], ["M9", 176.540, 243.000], ["M9", 170.540, 227.000], ["M9", 170.540, 229.000], ["M9", 170.540, 231.000], ["M9", 170.540, 233.000], ["M9", 170.540, 235.000], ["M9", 170.540, 237.000], ["M9", 170.540, 239.000], ["M9", 170.540, 241.000], ["M9", 170.540, 243.000],
    ["M9", 224.540, 27.000], ["M9", 224.540, 29.000], ["M9", 224.540, 31.000], ["M9", 224.540, 33.000], ["M9", 224.540, 35.000], ["M9", 224.540, 37.000], ["M9", 224.540, 39.000], ["M9", 224.540, 41.000], ["M9", 224.540, 43.000], ["M9", 218.540, 27.000], ["M9", 218.540, 29.000], ["M9", 218.540, 31.000], ["M9", 218.540, 33.000], ["M9", 218.540, 35.000], ["M9", 218.540, 37.000], ["M9", 218.540, 39.000], ["M9", 218.540, 41.000], ["M9", 218.540, 43.000],
    ["M9", 224.540, 77.000], ["M9", 224.540, 79.000], ["M9", 224.540, 81.000], ["M9", 224.540, 83.000], ["M9", 224.540, 85.000], ["M9", 224.540, 87.000], ["M9", 224.540, 89.000], ["M9", 224.540, 91.000], ["M9", 224.540, 93.000], ["M9", 218.540, 77.000], ["M9", 218.540, 79.000], ["M9", 218.540, 81.000], ["M9", 218.540, 83.000], ["M9", 218.540, 85.000], ["M9", 218.540, 87.000], ["M9", 218.540, 89.000], ["M9", 218.540, 91.000], ["M9", 218.540, 93.000],
    ["M9", 224.540, 127.000], ["M9", 224.540, 129.000], ["M9", 224.540, 131.000], ["M9", 224.540, 133.000], ["M9", 224.540, 135.000], ["M9", 224.540, 137.000], ["M9", 224.540, 139.000], ["M9", 224.540, 141.000], ["M9", 224.540, 143.000], ["M9", 218.540, 127.000], ["M9", 218.540, 129.000], ["M9", 218.540, 131.000], ["M9", 218.540, 133.000], ["M9", 218.540, 135.000], ["M9", 218.540, 137.000], ["M9", 218.540, 139.000], ["M9", 218.540, 141.000], ["M9", 218.540, 143.000],
    ["M9", 224.540, 177.000], ["M9", 224.540, 179.000], ["M9", 224.540, 181.000], ["M9", 224.540, 183.000], ["M9", 224.540, 185.000], ["M9", 224.540, 187.000], ["M9", 224.540, 189.000], ["M9", 224.540, 191.000], ["M9", 224.540, 193.000], ["M9", 218.540, 177.000], ["M9", 218.540, 179.000], ["M9", 218.540, 181.000], ["M9", 218.540, 183.000], ["M9", 218.540, 185.000], ["M9", 218.540, 187.000], ["M9", 218.540, 189.000], ["M9", 218.540, 191.000], ["M9", 218.540, 193.000],
    ["M9", 224.540, 227.000], ["M9", 224.540, 229.000], ["M9", 224.540, 231.000], ["M9", 224.540, 233.000], ["M9", 224.540, 235.000], ["M9", 224.540, 237.000], ["M9", 224.540, 239.000], ["M9", 224.540, 241.000], ["M9", 224.540, 243.000], ["M9", 218.540, 227.000], ["M9", 218.540, 229.000], ["M9", 218.540, 231.000], ["M9", 218.540, 233.000], ["M9", 218.540, 235.000], ["M9", 218.540, 237.000], ["M9", 218.540, 239.000], ["M9", 218.540, 241.000], ["M9", 218.540, 243.000],
]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# the slice abstract and layout that the top was built with, and the timing views written with
# the clock transition that the top delivers, by make handoff-slice-views
[[macro]]
name = "fic_slice"
lef = "build/fic_top/slice_views/fic_slice.lef"
gds = "build/fic_top/slice_views/fic_slice.gds"
lib = { slow = "build/handoff/slice_views/fic_slice_slow.lib", fast = "build/handoff/slice_views/fic_slice_fast.lib", typical = "build/handoff/slice_views/fic_slice_typical.lib" }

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

[frozen]
start = "build/fic_top/8_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
    "FILLER_404_2134", "FILLER_404_2136", "FILLER_404_2138", "FILLER_404_2140", "FILLER_404_2142", "FILLER_404_2144",
    "FILLER_404_2146", "FILLER_404_2148", "FILLER_404_2150", "FILLER_404_2152", "FILLER_404_2154", "FILLER_404_2156",
    "FILLER_404_2158", "FILLER_404_2160", "FILLER_404_2162", "FILLER_404_2164", "FILLER_404_2166", "FILLER_406_2106",
    "FILLER_406_2108", "FILLER_406_2110", "FILLER_406_2112", "FILLER_406_2126", "FILLER_406_2128", "FILLER_406_2130",
    "FILLER_406_2132", "FILLER_406_2148", "FILLER_406_2150", "FILLER_406_2152", "FILLER_406_2154", "FILLER_408_1676",
    "FILLER_408_1678", "FILLER_408_1680", "FILLER_408_1682", "FILLER_408_1684", "FILLER_408_1686", "FILLER_408_1688",
    "FILLER_408_1690", "FILLER_408_1692", "FILLER_408_1694", "FILLER_408_1696", "FILLER_408_1698", "FILLER_408_1700",
    "FILLER_408_1702", "FILLER_408_1704", "FILLER_408_1706", "FILLER_408_1708", "FILLER_408_1710", "FILLER_408_1712",
    "FILLER_408_1714", "FILLER_408_1716", "FILLER_408_1718", "FILLER_408_1720", "FILLER_408_1722", "FILLER_408_1724",
    "FILLER_408_1726", "FILLER_408_1728", "FILLER_408_1730", "FILLER_408_1732", "FILLER_408_1734", "FILLER_408_1736",
    "FILLER_408_1738", "FILLER_408_1740", "FILLER_408_1742", "FILLER_408_1744", "FILLER_408_1746", "FILLER_408_1748",
    "FILLER_408_1750", "FILLER_408_1752", "FILLER_408_1754", "FILLER_408_1756", "FILLER_408_1758", "FILLER_408_1760",
    "FILLER_408_1762", "FILLER_408_1764", "FILLER_408_1766", "FILLER_408_1768", "FILLER_408_1770", "FILLER_408_1772",
    "FILLER_408_1774", "FILLER_408_1776", "FILLER_408_1778", "FILLER_408_1780", "FILLER_408_1782", "FILLER_408_1784",
    "FILLER_408_1786", "FILLER_408_1788", "FILLER_408_1790", "FILLER_408_1792", "FILLER_408_1794", "FILLER_408_1796",
    "FILLER_408_1798", "FILLER_408_1800", "FILLER_408_1802", "FILLER_408_1804", "FILLER_408_1806", "FILLER_408_1808",
    "FILLER_408_1810", "FILLER_408_1812", "FILLER_408_1814", "FILLER_408_1816", "FILLER_408_1818", "FILLER_408_1820",
    "FILLER_408_1822", "FILLER_408_1824", "FILLER_408_1826", "FILLER_408_1828", "FILLER_408_1830", "FILLER_408_1832",
    "FILLER_408_1834", "FILLER_408_1836", "FILLER_408_1838", "FILLER_408_1840", "FILLER_408_1842", "FILLER_408_1844",
    "FILLER_408_1846", "FILLER_408_1848", "FILLER_408_1850", "FILLER_408_1852", "FILLER_408_1854", "FILLER_408_1856",
    "FILLER_408_1858", "FILLER_408_1860", "FILLER_408_1862", "FILLER_408_1864", "FILLER_408_1866", "FILLER_408_1868",
    "FILLER_408_1870", "FILLER_408_1872", "FILLER_408_1874", "FILLER_408_1876", "FILLER_408_1878", "FILLER_408_1880",
    "FILLER_408_1882", "FILLER_408_1884", "FILLER_408_1886", "FILLER_408_1888", "FILLER_408_1890", "FILLER_408_1892",
    "FILLER_408_1894", "FILLER_408_1896", "FILLER_408_1898", "FILLER_408_1900", "FILLER_408_1902", "FILLER_408_1904",
    "FILLER_408_1906", "FILLER_408_1908", "FILLER_408_1910", "FILLER_408_1912", "FILLER_408_1914", "FILLER_408_1916",
    "FILLER_408_1918", "FILLER_408_1920", "FILLER_408_1922", "FILLER_408_1924", "FILLER_408_1926", "FILLER_408_1928",
    "FILLER_408_1930", "FILLER_408_1932", "FILLER_408_1934", "FILLER_408_1936", "FILLER_408_1938", "FILLER_408_1940",
    "FILLER_408_1942", "FILLER_408_1944", "FILLER_408_1946", "FILLER_408_1948", "FILLER_408_1950", "FILLER_408_1952",
    "FILLER_408_1954", "FILLER_408_1956", "FILLER_408_1958", "FILLER_408_1960", "FILLER_408_1962", "FILLER_408_1964",
    "FILLER_408_1966", "FILLER_408_1968", "FILLER_408_1970", "FILLER_408_1972", "FILLER_408_1974", "FILLER_408_1976",
    "FILLER_408_1978", "FILLER_408_1980", "FILLER_408_1982", "FILLER_408_1984", "FILLER_408_1986", "FILLER_408_1988",
    "FILLER_408_1990", "FILLER_408_1992", "FILLER_408_1994", "FILLER_408_1996", "FILLER_408_1998", "FILLER_408_2000",
    "FILLER_408_2002", "FILLER_408_2004", "FILLER_408_2006", "FILLER_408_2008", "FILLER_408_2010", "FILLER_408_2012",
    "FILLER_408_2014", "FILLER_408_2016", "FILLER_408_2018", "FILLER_408_2020", "FILLER_408_2022", "FILLER_408_2024",
    "FILLER_408_2026", "FILLER_408_2028", "FILLER_408_2030", "FILLER_408_2032", "FILLER_408_2034", "FILLER_408_2036",
    "FILLER_408_2038", "FILLER_408_2040", "FILLER_408_2042", "FILLER_408_2044", "FILLER_408_2046", "FILLER_408_2048",
    "FILLER_408_2050", "FILLER_408_2052", "FILLER_408_2054", "FILLER_408_2056", "FILLER_408_2058", "FILLER_408_2060",
    "FILLER_408_2062", "FILLER_408_2064", "FILLER_408_2066", "FILLER_408_2068", "FILLER_408_2070", "FILLER_408_2072",
    "FILLER_408_2074", "FILLER_408_2076", "FILLER_408_2078", "FILLER_408_2080", "FILLER_410_1753", "FILLER_410_1755",
    "FILLER_410_1757", "FILLER_410_1759", "FILLER_412_1693", "FILLER_412_1695", "FILLER_412_1697", "FILLER_412_1699",
    "FILLER_414_1704", "FILLER_414_1706", "FILLER_414_1708", "FILLER_414_1710", "FILLER_414_1724", "FILLER_414_1726",
    "FILLER_414_1728", "FILLER_414_1730", "FILLER_422_1983", "FILLER_422_1985", "FILLER_422_1987", "FILLER_422_1989",
    "FILLER_422_1991", "FILLER_422_1993", "FILLER_422_1995", "FILLER_422_1997", "FILLER_422_1999", "FILLER_422_2001",
    "FILLER_422_2003", "FILLER_422_2005", "FILLER_422_2007", "FILLER_422_2009", "FILLER_422_2011", "FILLER_422_2013",
    "FILLER_422_2015", "FILLER_422_2017", "FILLER_422_2019", "FILLER_422_2021", "FILLER_422_2023", "FILLER_422_2025",
    "FILLER_422_2027", "FILLER_422_2029", "FILLER_422_2031", "FILLER_422_2033", "FILLER_422_2035", "FILLER_422_2037",
    "FILLER_422_2039", "FILLER_422_2041", "FILLER_442_2353", "FILLER_442_2355", "FILLER_442_2357", "FILLER_442_2359",
    "FILLER_442_2361", "FILLER_442_2363", "FILLER_442_2365", "FILLER_442_2367", "FILLER_442_2369", "FILLER_442_2371",
    "FILLER_442_2373", "FILLER_442_2375", "FILLER_442_2377", "FILLER_442_2379", "FILLER_442_2381", "FILLER_442_2383",
    "FILLER_442_2385", "FILLER_442_2387", "FILLER_442_2389", "FILLER_442_2391", "FILLER_442_2393", "FILLER_442_2395",
    "FILLER_442_2397", "FILLER_442_2399", "FILLER_442_2401", "FILLER_442_2403", "FILLER_442_2405", "FILLER_442_2407",
    "FILLER_442_2409", "FILLER_442_2411", "FILLER_442_2413", "FILLER_442_2415", "FILLER_442_2417", "FILLER_442_2419",
    "FILLER_442_2421", "FILLER_442_2423", "FILLER_442_2425", "FILLER_442_2427", "FILLER_442_2429", "FILLER_442_2431",
    "FILLER_442_2433", "FILLER_442_2435", "FILLER_442_2437", "FILLER_442_2439", "FILLER_442_2441", "FILLER_442_2443",
    "FILLER_442_2445", "FILLER_442_2447", "FILLER_442_2449", "FILLER_442_2451", "FILLER_442_2453", "FILLER_442_2455",
    "FILLER_442_2457", "FILLER_442_2459", "FILLER_442_2461", "FILLER_442_2463", "FILLER_442_2465", "FILLER_452_2254",
    "FILLER_452_2256", "FILLER_452_2258", "FILLER_452_2260", "FILLER_457_1778", "FILLER_457_1780", "FILLER_457_1782",
    "FILLER_457_1784", "FILLER_457_1786", "FILLER_457_1788", "FILLER_457_1790", "FILLER_457_1792", "FILLER_457_1794",
    "FILLER_457_1796", "FILLER_457_1798", "FILLER_457_1800", "FILLER_457_1802", "FILLER_457_1804", "FILLER_457_1806",
    "FILLER_457_1808", "FILLER_462_1875", "FILLER_462_1877", "FILLER_462_1879", "FILLER_462_1881", "FILLER_462_1883",
    "FILLER_462_1885", "FILLER_462_1887", "FILLER_462_1889", "FILLER_462_1891", "FILLER_462_1893", "FILLER_462_1895",
    "FILLER_462_1897", "FILLER_462_1899", "FILLER_462_1901", "FILLER_462_1903", "FILLER_462_1905", "FILLER_462_1907",
    "FILLER_462_1909", "FILLER_462_1911", "FILLER_462_1913", "FILLER_462_1915", "FILLER_463_1716", "FILLER_463_1718",
    "FILLER_463_1720", "FILLER_463_1722", "FILLER_465_1660", "FILLER_465_1662", "FILLER_465_1664", "FILLER_465_1666",
    "FILLER_468_2079", "FILLER_468_2081", "FILLER_468_2083", "FILLER_468_2085", "FILLER_468_2087", "FILLER_468_2089",
    "FILLER_468_2091", "FILLER_468_2093", "FILLER_468_2095", "FILLER_468_2097", "FILLER_468_2099", "FILLER_468_2101",
    "FILLER_468_2103", "FILLER_468_2105", "FILLER_468_2107", "FILLER_468_2109", "FILLER_468_2111", "FILLER_468_2113",
    "FILLER_468_2115", "FILLER_468_2117", "FILLER_468_2119", "FILLER_468_2121", "FILLER_468_2123", "FILLER_468_2125",
    "FILLER_490_1771", "FILLER_490_1773", "FILLER_490_1775", "FILLER_490_1777", "FILLER_508_2222", "FILLER_508_2224",
    "FILLER_508_2226", "FILLER_508_2228", "FILLER_508_2230", "FILLER_508_2232", "FILLER_508_2234", "FILLER_508_2236",
    "FILLER_508_2238", "FILLER_508_2240", "FILLER_508_2242", "FILLER_508_2244", "FILLER_509_1728", "FILLER_509_1730",
    "FILLER_509_1732", "FILLER_509_1734", "FILLER_509_1736", "FILLER_509_1738", "FILLER_509_1740", "FILLER_509_1742",
    "FILLER_509_1744", "FILLER_509_1746", "FILLER_509_1748", "FILLER_509_1750", "FILLER_517_1717", "FILLER_517_1719",
    "FILLER_517_1721", "FILLER_517_1723", "FILLER_517_1725", "FILLER_517_1727", "FILLER_517_1729", "FILLER_517_1731",
    "FILLER_517_1733", "FILLER_517_1735", "FILLER_517_1737", "FILLER_517_1739", "FILLER_517_1741", "FILLER_517_1743",
    "FILLER_517_1745", "FILLER_517_1747", "FILLER_517_1749", "FILLER_517_1751", "FILLER_517_1753", "FILLER_517_1755",
    "FILLER_517_1757", "FILLER_517_1759", "FILLER_517_1761", "FILLER_517_1763", "FILLER_517_1765", "FILLER_517_1767",
    "FILLER_517_1769", "FILLER_517_1771", "FILLER_517_1773", "FILLER_517_1775", "FILLER_517_1777", "FILLER_518_1737",
    "FILLER_518_1739", "FILLER_518_1741", "FILLER_518_1743", "FILLER_518_1745", "FILLER_518_1747", "FILLER_518_1749",
    "FILLER_518_1751", "FILLER_518_1753", "FILLER_518_1755", "FILLER_518_1757", "FILLER_518_1759", "FILLER_518_1761",
    "FILLER_518_1763", "FILLER_518_1765", "FILLER_518_1767", "FILLER_518_1769", "FILLER_518_1771", "FILLER_518_1773",
    "FILLER_518_1775", "FILLER_518_1777", "FILLER_518_1779", "FILLER_518_1781", "FILLER_534_2189", "FILLER_534_2191",
    "FILLER_534_2193", "FILLER_534_2195", "FILLER_545_2114", "FILLER_545_2116", "FILLER_545_2118", "FILLER_545_2120",
    "FILLER_545_2122", "FILLER_545_2124", "FILLER_545_2126", "FILLER_545_2128", "FILLER_545_2130", "FILLER_545_2132",
    "FILLER_545_2134", "FILLER_545_2136", "FILLER_545_2138", "FILLER_545_2140", "FILLER_545_2142", "FILLER_545_2144",
    "FILLER_545_2146", "FILLER_545_2148", "FILLER_545_2150", "FILLER_545_2152", "FILLER_547_1714", "FILLER_547_1716",
    "FILLER_547_1718", "FILLER_547_1720", "FILLER_547_1722", "FILLER_547_1724", "FILLER_547_1726", "FILLER_547_1728",
    "FILLER_547_1730", "FILLER_547_1732", "FILLER_547_1734", "FILLER_547_1736", "FILLER_547_1738", "FILLER_547_1740",
    "FILLER_547_1742", "FILLER_547_1744", "FILLER_547_1746", "FILLER_547_1748", "FILLER_547_1750", "FILLER_547_1752",
    "FILLER_547_1754", "FILLER_547_1756", "FILLER_547_1758", "FILLER_547_1760", "FILLER_547_1762", "FILLER_547_1764",
    "FILLER_547_1766", "FILLER_547_1768", "FILLER_547_1770", "FILLER_547_1772", "FILLER_547_1774", "FILLER_549_1773",
    "FILLER_549_1775", "FILLER_549_1777", "FILLER_549_1779", "FILLER_549_1793", "FILLER_549_1795", "FILLER_549_1797",
    "FILLER_549_1799", "FILLER_579_1717", "FILLER_579_1719", "FILLER_579_1721", "FILLER_579_1723", "FILLER_581_1701",
    "FILLER_581_1703", "FILLER_581_1705", "FILLER_581_1707", "FILLER_581_1709", "FILLER_581_1711", "FILLER_581_1713",
    "FILLER_581_1715", "FILLER_581_1717", "FILLER_581_1719", "FILLER_581_1721", "FILLER_581_1723", "FILLER_581_1725",
    "FILLER_581_1727", "FILLER_581_1729", "FILLER_581_1731", "FILLER_581_1733", "FILLER_581_1735", "FILLER_581_1737",
    "FILLER_581_1739", "FILLER_581_1741", "FILLER_581_1743", "FILLER_581_1745", "FILLER_581_1747", "FILLER_581_1749",
    "FILLER_581_1751", "FILLER_581_1753", "FILLER_581_1755", "FILLER_581_1757", "FILLER_581_1759", "FILLER_581_1761",
    "FILLER_581_1763", "FILLER_581_1765", "FILLER_581_1767", "FILLER_581_1769", "FILLER_581_1771", "FILLER_581_1773",
    "FILLER_581_1775", "FILLER_581_1777", "FILLER_581_1779", "FILLER_581_1781", "FILLER_581_1783", "FILLER_581_1785",
    "FILLER_581_1787", "FILLER_581_1789", "FILLER_581_1791", "FILLER_581_1793", "FILLER_581_1795", "FILLER_581_1797",
    "FILLER_581_1799", "FILLER_581_1801", "FILLER_581_1803", "FILLER_581_1805", "FILLER_581_1807", "FILLER_581_1809",
    "FILLER_581_1811", "FILLER_581_1813", "FILLER_581_1815", "FILLER_581_1817", "FILLER_581_1819", "FILLER_581_1821",
    "FILLER_581_1823", "FILLER_581_1825", "FILLER_581_1827", "FILLER_581_1829", "FILLER_581_1831", "FILLER_581_1833",
    "FILLER_581_1835", "FILLER_581_1837", "FILLER_581_1839", "FILLER_581_1841", "FILLER_581_1843", "FILLER_581_1845",
    "FILLER_581_1847", "FILLER_581_1986", "FILLER_581_1988", "FILLER_581_1990", "FILLER_581_1992", "FILLER_583_1698",
    "FILLER_583_1700", "FILLER_583_1702", "FILLER_583_1704", "FILLER_583_1718", "FILLER_583_1720", "FILLER_583_1722",
    "FILLER_583_1724", "FILLER_585_1692", "FILLER_585_1694", "FILLER_585_1696", "FILLER_585_1698", "FILLER_585_1712",
    "FILLER_585_1714", "FILLER_585_1716", "FILLER_585_1718", "FILLER_587_1692", "FILLER_587_1694", "FILLER_587_1696",
    "FILLER_587_1698", "FILLER_587_1712", "FILLER_587_1714", "FILLER_587_1716", "FILLER_587_1718", "FILLER_587_1732",
    "FILLER_587_1734", "FILLER_587_1736", "FILLER_587_1738", "FILLER_593_2092", "FILLER_593_2094", "FILLER_593_2096",
    "FILLER_593_2098", "FILLER_593_2100", "FILLER_593_2102", "FILLER_593_2104", "FILLER_593_2106", "FILLER_593_2108",
    "FILLER_593_2110", "FILLER_593_2112", "FILLER_593_2114", "FILLER_593_2116", "FILLER_593_2118", "FILLER_593_2120",
    "FILLER_593_2122", "FILLER_593_2124", "FILLER_593_2126", "FILLER_593_2128", "FILLER_593_2130", "FILLER_593_2132",
    "FILLER_593_2134", "FILLER_593_2136", "FILLER_593_2138", "FILLER_593_2140", "FILLER_593_2142", "FILLER_593_2144",
    "FILLER_593_2146", "FILLER_593_2148", "FILLER_593_2150", "FILLER_593_2152", "FILLER_593_2154", "FILLER_593_2156",
]
reason = "the fill of the gaps that the 43 repeaters went into (696 cells); each gap was filled again around its repeater"

# 43 repeaters and 496 new fill cells, 86 nets routed again
[[goal]]
figure = "cells_added"
max = 539

[[goal]]
figure = "nets_rerouted"
max = 86
