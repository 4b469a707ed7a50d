# Bump feed points of gre_top, written by flow/pdn_top.tcl

[power]
sources.VDD = [
    ["M9", 15.630, 19.000],
    ["M9", 15.630, 25.000],
    ["M9", 15.630, 31.000],
    ["M9", 9.380, 19.000],
    ["M9", 9.380, 25.000],
    ["M9", 9.380, 31.000],
    ["M9", 15.630, 119.000],
    ["M9", 15.630, 125.000],
    ["M9", 15.630, 131.000],
    ["M9", 9.380, 119.000],
    ["M9", 9.380, 125.000],
    ["M9", 9.380, 131.000],
    ["M9", 15.630, 219.000],
    ["M9", 15.630, 225.000],
    ["M9", 15.630, 231.000],
    ["M9", 9.380, 219.000],
    ["M9", 9.380, 225.000],
    ["M9", 9.380, 231.000],
    ["M9", 15.630, 319.000],
    ["M9", 15.630, 325.000],
    ["M9", 15.630, 331.000],
    ["M9", 9.380, 319.000],
    ["M9", 9.380, 325.000],
    ["M9", 9.380, 331.000],
    ["M9", 15.630, 419.000],
    ["M9", 15.630, 425.000],
    ["M9", 15.630, 431.000],
    ["M9", 9.380, 419.000],
    ["M9", 9.380, 425.000],
    ["M9", 9.380, 431.000],
    ["M9", 65.630, 69.000],
    ["M9", 65.630, 75.000],
    ["M9", 65.630, 81.000],
    ["M9", 59.380, 69.000],
    ["M9", 59.380, 75.000],
    ["M9", 59.380, 81.000],
    ["M9", 53.130, 69.000],
    ["M9", 53.130, 75.000],
    ["M9", 53.130, 81.000],
    ["M9", 65.630, 169.000],
    ["M9", 65.630, 175.000],
    ["M9", 65.630, 181.000],
    ["M9", 59.380, 169.000],
    ["M9", 59.380, 175.000],
    ["M9", 59.380, 181.000],
    ["M9", 53.130, 169.000],
    ["M9", 53.130, 175.000],
    ["M9", 53.130, 181.000],
    ["M9", 65.630, 269.000],
    ["M9", 65.630, 275.000],
    ["M9", 65.630, 281.000],
    ["M9", 59.380, 269.000],
    ["M9", 59.380, 275.000],
    ["M9", 59.380, 281.000],
    ["M9", 53.130, 269.000],
    ["M9", 53.130, 275.000],
    ["M9", 53.130, 281.000],
    ["M9", 65.630, 369.000],
    ["M9", 65.630, 375.000],
    ["M9", 65.630, 381.000],
    ["M9", 59.380, 369.000],
    ["M9", 59.380, 375.000],
    ["M9", 59.380, 381.000],
    ["M9", 53.130, 369.000],
    ["M9", 53.130, 375.000],
    ["M9", 53.130, 381.000],
    ["M9", 115.630, 19.000],
    ["M9", 115.630, 25.000],
    ["M9", 115.630, 31.000],
    ["M9", 109.380, 19.000],
    ["M9", 109.380, 25.000],
    ["M9", 109.380, 31.000],
    ["M9", 103.130, 19.000],
    ["M9", 103.130, 25.000],
    ["M9", 103.130, 31.000],
    ["M9", 115.630, 119.000],
    ["M9", 115.630, 125.000],
    ["M9", 115.630, 131.000],
    ["M9", 109.380, 119.000],
    ["M9", 109.380, 125.000],
    ["M9", 109.380, 131.000],
    ["M9", 103.130, 119.000],
    ["M9", 103.130, 125.000],
    ["M9", 103.130, 131.000],
    ["M9", 115.630, 219.000],
    ["M9", 115.630, 225.000],
    ["M9", 115.630, 231.000],
    ["M9", 109.380, 219.000],
    ["M9", 109.380, 225.000],
    ["M9", 109.380, 231.000],
    ["M9", 103.130, 219.000],
    ["M9", 103.130, 225.000],
    ["M9", 103.130, 231.000],
    ["M9", 115.630, 319.000],
    ["M9", 115.630, 325.000],
    ["M9", 115.630, 331.000],
    ["M9", 109.380, 319.000],
    ["M9", 109.380, 325.000],
    ["M9", 109.380, 331.000],
    ["M9", 103.130, 319.000],
    ["M9", 103.130, 325.000],
    ["M9", 103.130, 331.000],
    ["M9", 115.630, 419.000],
    ["M9", 115.630, 425.000],
    ["M9", 115.630, 431.000],
    ["M9", 109.380, 419.000],
    ["M9", 109.380, 425.000],
    ["M9", 109.380, 431.000],
    ["M9", 103.130, 419.000],
    ["M9", 103.130, 425.000],
    ["M9", 103.130, 431.000],
    ["M9", 165.630, 69.000],
    ["M9", 165.630, 75.000],
    ["M9", 165.630, 81.000],
    ["M9", 159.380, 69.000],
    ["M9", 159.380, 75.000],
    ["M9", 159.380, 81.000],
    ["M9", 153.130, 69.000],
    ["M9", 153.130, 75.000],
    ["M9", 153.130, 81.000],
    ["M9", 165.630, 169.000],
    ["M9", 165.630, 175.000],
    ["M9", 165.630, 181.000],
    ["M9", 159.380, 169.000],
    ["M9", 159.380, 175.000],
    ["M9", 159.380, 181.000],
    ["M9", 153.130, 169.000],
    ["M9", 153.130, 175.000],
    ["M9", 153.130, 181.000],
    ["M9", 165.630, 269.000],
    ["M9", 165.630, 275.000],
    ["M9", 165.630, 281.000],
    ["M9", 159.380, 269.000],
    ["M9", 159.380, 275.000],
    ["M9", 159.380, 281.000],
    ["M9", 153.130, 269.000],
    ["M9", 153.130, 275.000],
    ["M9", 153.130, 281.000],
    ["M9", 165.630, 369.000],
    ["M9", 165.630, 375.000],
    ["M9", 165.630, 381.000],
    ["M9", 159.380, 369.000],
    ["M9", 159.380, 375.000],
    ["M9", 159.380, 381.000],
    ["M9", 153.130, 369.000],
    ["M9", 153.130, 375.000],
    ["M9", 153.130, 381.000],
    ["M9", 215.630, 19.000],
    ["M9", 215.630, 25.000],
    ["M9", 215.630, 31.000],
    ["M9", 209.380, 19.000],
    ["M9", 209.380, 25.000],
    ["M9", 209.380, 31.000],
    ["M9", 203.130, 19.000],
    ["M9", 203.130, 25.000],
    ["M9", 203.130, 31.000],
    ["M9", 215.630, 119.000],
    ["M9", 215.630, 125.000],
    ["M9", 215.630, 131.000],
    ["M9", 209.380, 119.000],
    ["M9", 209.380, 125.000],
    ["M9", 209.380, 131.000],
    ["M9", 203.130, 119.000],
    ["M9", 203.130, 125.000],
    ["M9", 203.130, 131.000],
    ["M9", 265.630, 69.000],
    ["M9", 265.630, 75.000],
    ["M9", 265.630, 81.000],
    ["M9", 259.380, 69.000],
    ["M9", 259.380, 75.000],
    ["M9", 259.380, 81.000],
    ["M9", 253.130, 69.000],
    ["M9", 253.130, 75.000],
    ["M9", 253.130, 81.000],
    ["M9", 265.630, 169.000],
    ["M9", 265.630, 175.000],
    ["M9", 265.630, 181.000],
    ["M9", 259.380, 169.000],
    ["M9", 259.380, 175.000],
    ["M9", 259.380, 181.000],
    ["M9", 253.130, 169.000],
    ["M9", 253.130, 175.000],
    ["M9", 253.130, 181.000],
    ["M9", 315.630, 19.000],
    ["M9", 315.630, 25.000],
    ["M9", 315.630, 31.000],
    ["M9", 309.380, 19.000],
    ["M9", 309.380, 25.000],
    ["M9", 309.380, 31.000],
    ["M9", 303.130, 19.000],
    ["M9", 303.130, 25.000],
    ["M9", 303.130, 31.000],
    ["M9", 315.630, 119.000],
    ["M9", 315.630, 125.000],
    ["M9", 315.630, 131.000],
    ["M9", 309.380, 119.000],
    ["M9", 309.380, 125.000],
    ["M9", 309.380, 131.000],
    ["M9", 303.130, 119.000],
    ["M9", 303.130, 125.000],
    ["M9", 303.130, 131.000],
    ["M9", 365.630, 69.000],
    ["M9", 365.630, 75.000],
    ["M9", 365.630, 81.000],
    ["M9", 359.380, 69.000],
    ["M9", 359.380, 75.000],
    ["M9", 359.380, 81.000],
    ["M9", 353.130, 69.000],
    ["M9", 353.130, 75.000],
    ["M9", 353.130, 81.000],
    ["M9", 365.630, 169.000],
    ["M9", 365.630, 175.000],
    ["M9", 365.630, 181.000],
    ["M9", 359.380, 169.000],
    ["M9", 359.380, 175.000],
    ["M9", 359.380, 181.000],
    ["M9", 353.130, 169.000],
    ["M9", 353.130, 175.000],
    ["M9", 353.130, 181.000],
    ["M9", 415.630, 19.000],
    ["M9", 415.630, 25.000],
    ["M9", 415.630, 31.000],
    ["M9", 409.380, 19.000],
    ["M9", 409.380, 25.000],
    ["M9", 409.380, 31.000],
    ["M9", 403.130, 19.000],
    ["M9", 403.130, 25.000],
    ["M9", 403.130, 31.000],
    ["M9", 415.630, 119.000],
    ["M9", 415.630, 125.000],
    ["M9", 415.630, 131.000],
    ["M9", 409.380, 119.000],
    ["M9", 409.380, 125.000],
    ["M9", 409.380, 131.000],
    ["M9", 403.130, 119.000],
    ["M9", 403.130, 125.000],
    ["M9", 403.130, 131.000],
]
sources.VSS = [
    ["M9", 18.880, 69.000],
    ["M9", 18.880, 75.000],
    ["M9", 18.880, 81.000],
    ["M9", 12.630, 69.000],
    ["M9", 12.630, 75.000],
    ["M9", 12.630, 81.000],
    ["M9", 6.380, 69.000],
    ["M9", 6.380, 75.000],
    ["M9", 6.380, 81.000],
    ["M9", 18.880, 169.000],
    ["M9", 18.880, 175.000],
    ["M9", 18.880, 181.000],
    ["M9", 12.630, 169.000],
    ["M9", 12.630, 175.000],
    ["M9", 12.630, 181.000],
    ["M9", 6.380, 169.000],
    ["M9", 6.380, 175.000],
    ["M9", 6.380, 181.000],
    ["M9", 18.880, 269.000],
    ["M9", 18.880, 275.000],
    ["M9", 18.880, 281.000],
    ["M9", 12.630, 269.000],
    ["M9", 12.630, 275.000],
    ["M9", 12.630, 281.000],
    ["M9", 6.380, 269.000],
    ["M9", 6.380, 275.000],
    ["M9", 6.380, 281.000],
    ["M9", 18.880, 369.000],
    ["M9", 18.880, 375.000],
    ["M9", 18.880, 381.000],
    ["M9", 12.630, 369.000],
    ["M9", 12.630, 375.000],
    ["M9", 12.630, 381.000],
    ["M9", 6.380, 369.000],
    ["M9", 6.380, 375.000],
    ["M9", 6.380, 381.000],
    ["M9", 68.880, 19.000],
    ["M9", 68.880, 25.000],
    ["M9", 68.880, 31.000],
    ["M9", 62.630, 19.000],
    ["M9", 62.630, 25.000],
    ["M9", 62.630, 31.000],
    ["M9", 56.380, 19.000],
    ["M9", 56.380, 25.000],
    ["M9", 56.380, 31.000],
    ["M9", 68.880, 119.000],
    ["M9", 68.880, 125.000],
    ["M9", 68.880, 131.000],
    ["M9", 62.630, 119.000],
    ["M9", 62.630, 125.000],
    ["M9", 62.630, 131.000],
    ["M9", 56.380, 119.000],
    ["M9", 56.380, 125.000],
    ["M9", 56.380, 131.000],
    ["M9", 68.880, 219.000],
    ["M9", 68.880, 225.000],
    ["M9", 68.880, 231.000],
    ["M9", 62.630, 219.000],
    ["M9", 62.630, 225.000],
    ["M9", 62.630, 231.000],
    ["M9", 56.380, 219.000],
    ["M9", 56.380, 225.000],
    ["M9", 56.380, 231.000],
    ["M9", 68.880, 319.000],
    ["M9", 68.880, 325.000],
    ["M9", 68.880, 331.000],
    ["M9", 62.630, 319.000],
    ["M9", 62.630, 325.000],
    ["M9", 62.630, 331.000],
    ["M9", 56.380, 319.000],
    ["M9", 56.380, 325.000],
    ["M9", 56.380, 331.000],
    ["M9", 68.880, 419.000],
    ["M9", 68.880, 425.000],
    ["M9", 68.880, 431.000],
    ["M9", 62.630, 419.000],
    ["M9", 62.630, 425.000],
    ["M9", 62.630, 431.000],
    ["M9", 56.380, 419.000],
    ["M9", 56.380, 425.000],
    ["M9", 56.380, 431.000],
    ["M9", 118.880, 69.000],
    ["M9", 118.880, 75.000],
    ["M9", 118.880, 81.000],
    ["M9", 112.630, 69.000],
    ["M9", 112.630, 75.000],
    ["M9", 112.630, 81.000],
    ["M9", 106.380, 69.000],
    ["M9", 106.380, 75.000],
    ["M9", 106.380, 81.000],
    ["M9", 118.880, 169.000],
    ["M9", 118.880, 175.000],
    ["M9", 118.880, 181.000],
    ["M9", 112.630, 169.000],
    ["M9", 112.630, 175.000],
    ["M9", 112.630, 181.000],
    ["M9", 106.380, 169.000],
    ["M9", 106.380, 175.000],
    ["M9", 106.380, 181.000],
    ["M9", 118.880, 269.000],
    ["M9", 118.880, 275.000],
    ["M9", 118.880, 281.000],
    ["M9", 112.630, 269.000],
    ["M9", 112.630, 275.000],
    ["M9", 112.630, 281.000],
    ["M9", 106.380, 269.000],
    ["M9", 106.380, 275.000],
    ["M9", 106.380, 281.000],
    ["M9", 118.880, 369.000],
    ["M9", 118.880, 375.000],
    ["M9", 118.880, 381.000],
    ["M9", 112.630, 369.000],
    ["M9", 112.630, 375.000],
    ["M9", 112.630, 381.000],
    ["M9", 106.380, 369.000],
    ["M9", 106.380, 375.000],
    ["M9", 106.380, 381.000],
    ["M9", 168.880, 19.000],
    ["M9", 168.880, 25.000],
    ["M9", 168.880, 31.000],
    ["M9", 162.630, 19.000],
    ["M9", 162.630, 25.000],
    ["M9", 162.630, 31.000],
    ["M9", 156.380, 19.000],
    ["M9", 156.380, 25.000],
    ["M9", 156.380, 31.000],
    ["M9", 168.880, 119.000],
    ["M9", 168.880, 125.000],
    ["M9", 168.880, 131.000],
    ["M9", 162.630, 119.000],
    ["M9", 162.630, 125.000],
    ["M9", 162.630, 131.000],
    ["M9", 156.380, 119.000],
    ["M9", 156.380, 125.000],
    ["M9", 156.380, 131.000],
    ["M9", 168.880, 219.000],
    ["M9", 168.880, 225.000],
    ["M9", 168.880, 231.000],
    ["M9", 162.630, 219.000],
    ["M9", 162.630, 225.000],
    ["M9", 162.630, 231.000],
    ["M9", 156.380, 219.000],
    ["M9", 156.380, 225.000],
    ["M9", 156.380, 231.000],
    ["M9", 168.880, 319.000],
    ["M9", 168.880, 325.000],
    ["M9", 168.880, 331.000],
    ["M9", 162.630, 319.000],
    ["M9", 162.630, 325.000],
    ["M9", 162.630, 331.000],
    ["M9", 156.380, 319.000],
    ["M9", 156.380, 325.000],
    ["M9", 156.380, 331.000],
    ["M9", 168.880, 419.000],
    ["M9", 168.880, 425.000],
    ["M9", 168.880, 431.000],
    ["M9", 162.630, 419.000],
    ["M9", 162.630, 425.000],
    ["M9", 162.630, 431.000],
    ["M9", 156.380, 419.000],
    ["M9", 156.380, 425.000],
    ["M9", 156.380, 431.000],
    ["M9", 218.880, 69.000],
    ["M9", 218.880, 75.000],
    ["M9", 218.880, 81.000],
    ["M9", 212.630, 69.000],
    ["M9", 212.630, 75.000],
    ["M9", 212.630, 81.000],
    ["M9", 206.380, 69.000],
    ["M9", 206.380, 75.000],
    ["M9", 206.380, 81.000],
    ["M9", 218.880, 169.000],
    ["M9", 218.880, 175.000],
    ["M9", 218.880, 181.000],
    ["M9", 212.630, 169.000],
    ["M9", 212.630, 175.000],
    ["M9", 212.630, 181.000],
    ["M9", 206.380, 169.000],
    ["M9", 206.380, 175.000],
    ["M9", 206.380, 181.000],
    ["M9", 268.880, 19.000],
    ["M9", 268.880, 25.000],
    ["M9", 268.880, 31.000],
    ["M9", 262.630, 19.000],
    ["M9", 262.630, 25.000],
    ["M9", 262.630, 31.000],
    ["M9", 256.380, 19.000],
    ["M9", 256.380, 25.000],
    ["M9", 256.380, 31.000],
    ["M9", 268.880, 119.000],
    ["M9", 268.880, 125.000],
    ["M9", 268.880, 131.000],
    ["M9", 262.630, 119.000],
    ["M9", 262.630, 125.000],
    ["M9", 262.630, 131.000],
    ["M9", 256.380, 119.000],
    ["M9", 256.380, 125.000],
    ["M9", 256.380, 131.000],
    ["M9", 318.880, 69.000],
    ["M9", 318.880, 75.000],
    ["M9", 318.880, 81.000],
    ["M9", 312.630, 69.000],
    ["M9", 312.630, 75.000],
    ["M9", 312.630, 81.000],
    ["M9", 306.380, 69.000],
    ["M9", 306.380, 75.000],
    ["M9", 306.380, 81.000],
    ["M9", 318.880, 169.000],
    ["M9", 318.880, 175.000],
    ["M9", 318.880, 181.000],
    ["M9", 312.630, 169.000],
    ["M9", 312.630, 175.000],
    ["M9", 312.630, 181.000],
    ["M9", 306.380, 169.000],
    ["M9", 306.380, 175.000],
    ["M9", 306.380, 181.000],
    ["M9", 368.880, 19.000],
    ["M9", 368.880, 25.000],
    ["M9", 368.880, 31.000],
    ["M9", 362.630, 19.000],
    ["M9", 362.630, 25.000],
    ["M9", 362.630, 31.000],
    ["M9", 356.380, 19.000],
    ["M9", 356.380, 25.000],
    ["M9", 356.380, 31.000],
    ["M9", 368.880, 119.000],
    ["M9", 368.880, 125.000],
    ["M9", 368.880, 131.000],
    ["M9", 362.630, 119.000],
    ["M9", 362.630, 125.000],
    ["M9", 362.630, 131.000],
    ["M9", 356.380, 119.000],
    ["M9", 356.380, 125.000],
    ["M9", 356.380, 131.000],
    ["M9", 418.880, 69.000],
    ["M9", 418.880, 75.000],
    ["M9", 418.880, 81.000],
    ["M9", 412.630, 69.000],
    ["M9", 412.630, 75.000],
    ["M9", 412.630, 81.000],
    ["M9", 406.380, 69.000],
    ["M9", 406.380, 75.000],
    ["M9", 406.380, 81.000],
    ["M9", 418.880, 169.000],
    ["M9", 418.880, 175.000],
    ["M9", 418.880, 181.000],
    ["M9", 412.630, 169.000],
    ["M9", 412.630, 175.000],
    ["M9", 412.630, 181.000],
    ["M9", 406.380, 169.000],
    ["M9", 406.380, 175.000],
    ["M9", 406.380, 181.000],
]
