# Bump feed points of gre_top, written by flow/pdn_top.tcl

[power]
sources.VDD = [
    ["M9", 9.280, 19.000],
    ["M9", 9.280, 25.000],
    ["M9", 9.280, 31.000],
    ["M9", 9.280, 119.000],
    ["M9", 9.280, 125.000],
    ["M9", 9.280, 131.000],
    ["M9", 9.280, 219.000],
    ["M9", 9.280, 225.000],
    ["M9", 9.280, 231.000],
    ["M9", 9.280, 319.000],
    ["M9", 9.280, 325.000],
    ["M9", 9.280, 331.000],
    ["M9", 9.280, 419.000],
    ["M9", 9.280, 425.000],
    ["M9", 9.280, 431.000],
    ["M9", 59.280, 69.000],
    ["M9", 59.280, 75.000],
    ["M9", 59.280, 81.000],
    ["M9", 59.280, 169.000],
    ["M9", 59.280, 175.000],
    ["M9", 59.280, 181.000],
    ["M9", 59.280, 269.000],
    ["M9", 59.280, 275.000],
    ["M9", 59.280, 281.000],
    ["M9", 59.280, 369.000],
    ["M9", 59.280, 375.000],
    ["M9", 59.280, 381.000],
    ["M9", 109.280, 19.000],
    ["M9", 109.280, 25.000],
    ["M9", 109.280, 31.000],
    ["M9", 109.280, 119.000],
    ["M9", 109.280, 125.000],
    ["M9", 109.280, 131.000],
    ["M9", 109.280, 219.000],
    ["M9", 109.280, 225.000],
    ["M9", 109.280, 231.000],
    ["M9", 109.280, 319.000],
    ["M9", 109.280, 325.000],
    ["M9", 109.280, 331.000],
    ["M9", 109.280, 419.000],
    ["M9", 109.280, 425.000],
    ["M9", 109.280, 431.000],
    ["M9", 159.280, 69.000],
    ["M9", 159.280, 75.000],
    ["M9", 159.280, 81.000],
    ["M9", 159.280, 169.000],
    ["M9", 159.280, 175.000],
    ["M9", 159.280, 181.000],
    ["M9", 159.280, 269.000],
    ["M9", 159.280, 275.000],
    ["M9", 159.280, 281.000],
    ["M9", 159.280, 369.000],
    ["M9", 159.280, 375.000],
    ["M9", 159.280, 381.000],
    ["M9", 209.280, 19.000],
    ["M9", 209.280, 25.000],
    ["M9", 209.280, 31.000],
    ["M9", 209.280, 119.000],
    ["M9", 209.280, 125.000],
    ["M9", 209.280, 131.000],
    ["M9", 259.280, 69.000],
    ["M9", 259.280, 75.000],
    ["M9", 259.280, 81.000],
    ["M9", 259.280, 169.000],
    ["M9", 259.280, 175.000],
    ["M9", 259.280, 181.000],
    ["M9", 309.280, 19.000],
    ["M9", 309.280, 25.000],
    ["M9", 309.280, 31.000],
    ["M9", 309.280, 119.000],
    ["M9", 309.280, 125.000],
    ["M9", 309.280, 131.000],
    ["M9", 359.280, 69.000],
    ["M9", 359.280, 75.000],
    ["M9", 359.280, 81.000],
    ["M9", 359.280, 169.000],
    ["M9", 359.280, 175.000],
    ["M9", 359.280, 181.000],
    ["M9", 409.280, 19.000],
    ["M9", 409.280, 25.000],
    ["M9", 409.280, 31.000],
    ["M9", 409.280, 119.000],
    ["M9", 409.280, 125.000],
    ["M9", 409.280, 131.000],
]
sources.VSS = [
    ["M9", 6.080, 69.000],
    ["M9", 6.080, 75.000],
    ["M9", 6.080, 81.000],
    ["M9", 6.080, 169.000],
    ["M9", 6.080, 175.000],
    ["M9", 6.080, 181.000],
    ["M9", 6.080, 269.000],
    ["M9", 6.080, 275.000],
    ["M9", 6.080, 281.000],
    ["M9", 6.080, 369.000],
    ["M9", 6.080, 375.000],
    ["M9", 6.080, 381.000],
    ["M9", 56.080, 19.000],
    ["M9", 56.080, 25.000],
    ["M9", 56.080, 31.000],
    ["M9", 56.080, 119.000],
    ["M9", 56.080, 125.000],
    ["M9", 56.080, 131.000],
    ["M9", 56.080, 219.000],
    ["M9", 56.080, 225.000],
    ["M9", 56.080, 231.000],
    ["M9", 56.080, 319.000],
    ["M9", 56.080, 325.000],
    ["M9", 56.080, 331.000],
    ["M9", 56.080, 419.000],
    ["M9", 56.080, 425.000],
    ["M9", 56.080, 431.000],
    ["M9", 106.080, 69.000],
    ["M9", 106.080, 75.000],
    ["M9", 106.080, 81.000],
    ["M9", 106.080, 169.000],
    ["M9", 106.080, 175.000],
    ["M9", 106.080, 181.000],
    ["M9", 106.080, 269.000],
    ["M9", 106.080, 275.000],
    ["M9", 106.080, 281.000],
    ["M9", 106.080, 369.000],
    ["M9", 106.080, 375.000],
    ["M9", 106.080, 381.000],
    ["M9", 156.080, 19.000],
    ["M9", 156.080, 25.000],
    ["M9", 156.080, 31.000],
    ["M9", 156.080, 119.000],
    ["M9", 156.080, 125.000],
    ["M9", 156.080, 131.000],
    ["M9", 156.080, 219.000],
    ["M9", 156.080, 225.000],
    ["M9", 156.080, 231.000],
    ["M9", 156.080, 319.000],
    ["M9", 156.080, 325.000],
    ["M9", 156.080, 331.000],
    ["M9", 156.080, 419.000],
    ["M9", 156.080, 425.000],
    ["M9", 156.080, 431.000],
    ["M9", 206.080, 69.000],
    ["M9", 206.080, 75.000],
    ["M9", 206.080, 81.000],
    ["M9", 206.080, 169.000],
    ["M9", 206.080, 175.000],
    ["M9", 206.080, 181.000],
    ["M9", 256.080, 19.000],
    ["M9", 256.080, 25.000],
    ["M9", 256.080, 31.000],
    ["M9", 256.080, 119.000],
    ["M9", 256.080, 125.000],
    ["M9", 256.080, 131.000],
    ["M9", 306.080, 69.000],
    ["M9", 306.080, 75.000],
    ["M9", 306.080, 81.000],
    ["M9", 306.080, 169.000],
    ["M9", 306.080, 175.000],
    ["M9", 306.080, 181.000],
    ["M9", 356.080, 19.000],
    ["M9", 356.080, 25.000],
    ["M9", 356.080, 31.000],
    ["M9", 356.080, 119.000],
    ["M9", 356.080, 125.000],
    ["M9", 356.080, 131.000],
    ["M9", 406.080, 69.000],
    ["M9", 406.080, 75.000],
    ["M9", 406.080, 81.000],
    ["M9", 406.080, 169.000],
    ["M9", 406.080, 175.000],
    ["M9", 406.080, 181.000],
]
