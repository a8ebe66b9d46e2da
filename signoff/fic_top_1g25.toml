include = "signoff/fic_top_1g25.limits.toml"
design = "designs/fic_top_1g25.json"

# one layout serves both grades
[files]
synth = "build/fic_top/1_synth.v"
odb = "build/fic_top/8_final.odb"
gds = "build/fic_top/8_final.gds"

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

# The slice abstract and layout that the top was built with, copied by make top-slice-views, and
# the slice's hand-off timing views (make handoff-slice-views): the late view at the slow and
# typical corners and the early one at the fast corner, where hold binds.
[[macro]]
name = "fic_slice"
lef = "build/fic_top/slice_views/fic_slice.lef"
gds = "build/fic_top/slice_views/fic_slice.gds"
lib = { slow = "build/handoff/slice_views/fic_slice_slow.lib", fast = "build/handoff/slice_views/fic_slice_fast.lib", typical = "build/handoff/slice_views/fic_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fic_top.func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "bist"
sdc = ["constraints/fic_top.bist.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# scan shift stays at 5000 ps in both grades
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

# scan ports take 30% of the period in func and bist
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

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
