# Bump feed points of gre_top, written by flow/pdn_top.tcl

[power]
sources.VDD = [
    ["M9", 34.380, 24.580],
    ["M9", 34.380, 30.580],
    ["M9", 34.380, 36.580],
    ["M9", 28.130, 24.580],
    ["M9", 28.130, 30.580],
    ["M9", 28.130, 36.580],
    ["M9", 21.880, 24.580],
    ["M9", 21.880, 30.580],
    ["M9", 21.880, 36.580],
    ["M9", 34.380, 124.580],
    ["M9", 34.380, 130.580],
    ["M9", 34.380, 136.580],
    ["M9", 28.130, 124.580],
    ["M9", 28.130, 130.580],
    ["M9", 28.130, 136.580],
    ["M9", 21.880, 124.580],
    ["M9", 21.880, 130.580],
    ["M9", 21.880, 136.580],
    ["M9", 34.380, 224.580],
    ["M9", 34.380, 230.580],
    ["M9", 34.380, 236.580],
    ["M9", 28.130, 224.580],
    ["M9", 28.130, 230.580],
    ["M9", 28.130, 236.580],
    ["M9", 21.880, 224.580],
    ["M9", 21.880, 230.580],
    ["M9", 21.880, 236.580],
    ["M9", 34.380, 324.580],
    ["M9", 34.380, 330.580],
    ["M9", 34.380, 336.580],
    ["M9", 28.130, 324.580],
    ["M9", 28.130, 330.580],
    ["M9", 28.130, 336.580],
    ["M9", 21.880, 324.580],
    ["M9", 21.880, 330.580],
    ["M9", 21.880, 336.580],
    ["M9", 34.380, 424.580],
    ["M9", 34.380, 430.580],
    ["M9", 34.380, 436.580],
    ["M9", 28.130, 424.580],
    ["M9", 28.130, 430.580],
    ["M9", 28.130, 436.580],
    ["M9", 21.880, 424.580],
    ["M9", 21.880, 430.580],
    ["M9", 21.880, 436.580],
    ["M9", 84.380, 74.580],
    ["M9", 84.380, 80.580],
    ["M9", 84.380, 86.580],
    ["M9", 78.130, 74.580],
    ["M9", 78.130, 80.580],
    ["M9", 78.130, 86.580],
    ["M9", 71.880, 74.580],
    ["M9", 71.880, 80.580],
    ["M9", 71.880, 86.580],
    ["M9", 84.380, 174.580],
    ["M9", 84.380, 180.580],
    ["M9", 84.380, 186.580],
    ["M9", 78.130, 174.580],
    ["M9", 78.130, 180.580],
    ["M9", 78.130, 186.580],
    ["M9", 71.880, 174.580],
    ["M9", 71.880, 180.580],
    ["M9", 71.880, 186.580],
    ["M9", 84.380, 274.580],
    ["M9", 84.380, 280.580],
    ["M9", 84.380, 286.580],
    ["M9", 78.130, 274.580],
    ["M9", 78.130, 280.580],
    ["M9", 78.130, 286.580],
    ["M9", 71.880, 274.580],
    ["M9", 71.880, 280.580],
    ["M9", 71.880, 286.580],
    ["M9", 84.380, 374.580],
    ["M9", 84.380, 380.580],
    ["M9", 84.380, 386.580],
    ["M9", 78.130, 374.580],
    ["M9", 78.130, 380.580],
    ["M9", 78.130, 386.580],
    ["M9", 71.880, 374.580],
    ["M9", 71.880, 380.580],
    ["M9", 71.880, 386.580],
    ["M9", 134.380, 24.580],
    ["M9", 134.380, 30.580],
    ["M9", 134.380, 36.580],
    ["M9", 128.130, 24.580],
    ["M9", 128.130, 30.580],
    ["M9", 128.130, 36.580],
    ["M9", 121.880, 24.580],
    ["M9", 121.880, 30.580],
    ["M9", 121.880, 36.580],
    ["M9", 134.380, 124.580],
    ["M9", 134.380, 130.580],
    ["M9", 134.380, 136.580],
    ["M9", 128.130, 124.580],
    ["M9", 128.130, 130.580],
    ["M9", 128.130, 136.580],
    ["M9", 121.880, 124.580],
    ["M9", 121.880, 130.580],
    ["M9", 121.880, 136.580],
    ["M9", 134.380, 224.580],
    ["M9", 134.380, 230.580],
    ["M9", 134.380, 236.580],
    ["M9", 128.130, 224.580],
    ["M9", 128.130, 230.580],
    ["M9", 128.130, 236.580],
    ["M9", 121.880, 224.580],
    ["M9", 121.880, 230.580],
    ["M9", 121.880, 236.580],
    ["M9", 134.380, 324.580],
    ["M9", 134.380, 330.580],
    ["M9", 134.380, 336.580],
    ["M9", 128.130, 324.580],
    ["M9", 128.130, 330.580],
    ["M9", 128.130, 336.580],
    ["M9", 121.880, 324.580],
    ["M9", 121.880, 330.580],
    ["M9", 121.880, 336.580],
    ["M9", 134.380, 424.580],
    ["M9", 134.380, 430.580],
    ["M9", 134.380, 436.580],
    ["M9", 128.130, 424.580],
    ["M9", 128.130, 430.580],
    ["M9", 128.130, 436.580],
    ["M9", 121.880, 424.580],
    ["M9", 121.880, 430.580],
    ["M9", 121.880, 436.580],
    ["M9", 184.380, 74.580],
    ["M9", 184.380, 80.580],
    ["M9", 184.380, 86.580],
    ["M9", 178.130, 74.580],
    ["M9", 178.130, 80.580],
    ["M9", 178.130, 86.580],
    ["M9", 171.880, 74.580],
    ["M9", 171.880, 80.580],
    ["M9", 171.880, 86.580],
    ["M9", 184.380, 174.580],
    ["M9", 184.380, 180.580],
    ["M9", 184.380, 186.580],
    ["M9", 178.130, 174.580],
    ["M9", 178.130, 180.580],
    ["M9", 178.130, 186.580],
    ["M9", 171.880, 174.580],
    ["M9", 171.880, 180.580],
    ["M9", 171.880, 186.580],
    ["M9", 184.380, 274.580],
    ["M9", 184.380, 280.580],
    ["M9", 184.380, 286.580],
    ["M9", 178.130, 274.580],
    ["M9", 178.130, 280.580],
    ["M9", 178.130, 286.580],
    ["M9", 171.880, 274.580],
    ["M9", 171.880, 280.580],
    ["M9", 171.880, 286.580],
    ["M9", 184.380, 374.580],
    ["M9", 184.380, 380.580],
    ["M9", 184.380, 386.580],
    ["M9", 178.130, 374.580],
    ["M9", 178.130, 380.580],
    ["M9", 178.130, 386.580],
    ["M9", 171.880, 374.580],
    ["M9", 171.880, 380.580],
    ["M9", 171.880, 386.580],
    ["M9", 234.380, 24.580],
    ["M9", 234.380, 30.580],
    ["M9", 234.380, 36.580],
    ["M9", 228.130, 24.580],
    ["M9", 228.130, 30.580],
    ["M9", 228.130, 36.580],
    ["M9", 221.880, 24.580],
    ["M9", 221.880, 30.580],
    ["M9", 221.880, 36.580],
    ["M9", 234.380, 124.580],
    ["M9", 234.380, 130.580],
    ["M9", 234.380, 136.580],
    ["M9", 228.130, 124.580],
    ["M9", 228.130, 130.580],
    ["M9", 228.130, 136.580],
    ["M9", 221.880, 124.580],
    ["M9", 221.880, 130.580],
    ["M9", 221.880, 136.580],
    ["M9", 284.380, 74.580],
    ["M9", 284.380, 80.580],
    ["M9", 284.380, 86.580],
    ["M9", 278.130, 74.580],
    ["M9", 278.130, 80.580],
    ["M9", 278.130, 86.580],
    ["M9", 271.880, 74.580],
    ["M9", 271.880, 80.580],
    ["M9", 271.880, 86.580],
    ["M9", 284.380, 174.580],
    ["M9", 284.380, 180.580],
    ["M9", 284.380, 186.580],
    ["M9", 278.130, 174.580],
    ["M9", 278.130, 180.580],
    ["M9", 278.130, 186.580],
    ["M9", 271.880, 174.580],
    ["M9", 271.880, 180.580],
    ["M9", 271.880, 186.580],
    ["M9", 334.380, 24.580],
    ["M9", 334.380, 30.580],
    ["M9", 334.380, 36.580],
    ["M9", 328.130, 24.580],
    ["M9", 328.130, 30.580],
    ["M9", 328.130, 36.580],
    ["M9", 321.880, 24.580],
    ["M9", 321.880, 30.580],
    ["M9", 321.880, 36.580],
    ["M9", 334.380, 124.580],
    ["M9", 334.380, 130.580],
    ["M9", 334.380, 136.580],
    ["M9", 328.130, 124.580],
    ["M9", 328.130, 130.580],
    ["M9", 328.130, 136.580],
    ["M9", 321.880, 124.580],
    ["M9", 321.880, 130.580],
    ["M9", 321.880, 136.580],
    ["M9", 384.380, 74.580],
    ["M9", 384.380, 80.580],
    ["M9", 384.380, 86.580],
    ["M9", 378.130, 74.580],
    ["M9", 378.130, 80.580],
    ["M9", 378.130, 86.580],
    ["M9", 371.880, 74.580],
    ["M9", 371.880, 80.580],
    ["M9", 371.880, 86.580],
    ["M9", 384.380, 174.580],
    ["M9", 384.380, 180.580],
    ["M9", 384.380, 186.580],
    ["M9", 378.130, 174.580],
    ["M9", 378.130, 180.580],
    ["M9", 378.130, 186.580],
    ["M9", 371.880, 174.580],
    ["M9", 371.880, 180.580],
    ["M9", 371.880, 186.580],
    ["M9", 434.380, 24.580],
    ["M9", 434.380, 30.580],
    ["M9", 434.380, 36.580],
    ["M9", 428.130, 24.580],
    ["M9", 428.130, 30.580],
    ["M9", 428.130, 36.580],
    ["M9", 421.880, 24.580],
    ["M9", 421.880, 30.580],
    ["M9", 421.880, 36.580],
    ["M9", 434.380, 124.580],
    ["M9", 434.380, 130.580],
    ["M9", 434.380, 136.580],
    ["M9", 428.130, 124.580],
    ["M9", 428.130, 130.580],
    ["M9", 428.130, 136.580],
    ["M9", 421.880, 124.580],
    ["M9", 421.880, 130.580],
    ["M9", 421.880, 136.580],
]
sources.VSS = [
    ["M9", 37.630, 74.580],
    ["M9", 37.630, 80.580],
    ["M9", 37.630, 86.580],
    ["M9", 31.380, 74.580],
    ["M9", 31.380, 80.580],
    ["M9", 31.380, 86.580],
    ["M9", 25.130, 74.580],
    ["M9", 25.130, 80.580],
    ["M9", 25.130, 86.580],
    ["M9", 37.630, 174.580],
    ["M9", 37.630, 180.580],
    ["M9", 37.630, 186.580],
    ["M9", 31.380, 174.580],
    ["M9", 31.380, 180.580],
    ["M9", 31.380, 186.580],
    ["M9", 25.130, 174.580],
    ["M9", 25.130, 180.580],
    ["M9", 25.130, 186.580],
    ["M9", 37.630, 274.580],
    ["M9", 37.630, 280.580],
    ["M9", 37.630, 286.580],
    ["M9", 31.380, 274.580],
    ["M9", 31.380, 280.580],
    ["M9", 31.380, 286.580],
    ["M9", 25.130, 274.580],
    ["M9", 25.130, 280.580],
    ["M9", 25.130, 286.580],
    ["M9", 37.630, 374.580],
    ["M9", 37.630, 380.580],
    ["M9", 37.630, 386.580],
    ["M9", 31.380, 374.580],
    ["M9", 31.380, 380.580],
    ["M9", 31.380, 386.580],
    ["M9", 25.130, 374.580],
    ["M9", 25.130, 380.580],
    ["M9", 25.130, 386.580],
    ["M9", 87.630, 24.580],
    ["M9", 87.630, 30.580],
    ["M9", 87.630, 36.580],
    ["M9", 81.380, 24.580],
    ["M9", 81.380, 30.580],
    ["M9", 81.380, 36.580],
    ["M9", 75.130, 24.580],
    ["M9", 75.130, 30.580],
    ["M9", 75.130, 36.580],
    ["M9", 87.630, 124.580],
    ["M9", 87.630, 130.580],
    ["M9", 87.630, 136.580],
    ["M9", 81.380, 124.580],
    ["M9", 81.380, 130.580],
    ["M9", 81.380, 136.580],
    ["M9", 75.130, 124.580],
    ["M9", 75.130, 130.580],
    ["M9", 75.130, 136.580],
    ["M9", 87.630, 224.580],
    ["M9", 87.630, 230.580],
    ["M9", 87.630, 236.580],
    ["M9", 81.380, 224.580],
    ["M9", 81.380, 230.580],
    ["M9", 81.380, 236.580],
    ["M9", 75.130, 224.580],
    ["M9", 75.130, 230.580],
    ["M9", 75.130, 236.580],
    ["M9", 87.630, 324.580],
    ["M9", 87.630, 330.580],
    ["M9", 87.630, 336.580],
    ["M9", 81.380, 324.580],
    ["M9", 81.380, 330.580],
    ["M9", 81.380, 336.580],
    ["M9", 75.130, 324.580],
    ["M9", 75.130, 330.580],
    ["M9", 75.130, 336.580],
    ["M9", 87.630, 424.580],
    ["M9", 87.630, 430.580],
    ["M9", 87.630, 436.580],
    ["M9", 81.380, 424.580],
    ["M9", 81.380, 430.580],
    ["M9", 81.380, 436.580],
    ["M9", 75.130, 424.580],
    ["M9", 75.130, 430.580],
    ["M9", 75.130, 436.580],
    ["M9", 137.630, 74.580],
    ["M9", 137.630, 80.580],
    ["M9", 137.630, 86.580],
    ["M9", 131.380, 74.580],
    ["M9", 131.380, 80.580],
    ["M9", 131.380, 86.580],
    ["M9", 125.130, 74.580],
    ["M9", 125.130, 80.580],
    ["M9", 125.130, 86.580],
    ["M9", 137.630, 174.580],
    ["M9", 137.630, 180.580],
    ["M9", 137.630, 186.580],
    ["M9", 131.380, 174.580],
    ["M9", 131.380, 180.580],
    ["M9", 131.380, 186.580],
    ["M9", 125.130, 174.580],
    ["M9", 125.130, 180.580],
    ["M9", 125.130, 186.580],
    ["M9", 137.630, 274.580],
    ["M9", 137.630, 280.580],
    ["M9", 137.630, 286.580],
    ["M9", 131.380, 274.580],
    ["M9", 131.380, 280.580],
    ["M9", 131.380, 286.580],
    ["M9", 125.130, 274.580],
    ["M9", 125.130, 280.580],
    ["M9", 125.130, 286.580],
    ["M9", 137.630, 374.580],
    ["M9", 137.630, 380.580],
    ["M9", 137.630, 386.580],
    ["M9", 131.380, 374.580],
    ["M9", 131.380, 380.580],
    ["M9", 131.380, 386.580],
    ["M9", 125.130, 374.580],
    ["M9", 125.130, 380.580],
    ["M9", 125.130, 386.580],
    ["M9", 187.630, 24.580],
    ["M9", 187.630, 30.580],
    ["M9", 187.630, 36.580],
    ["M9", 181.380, 24.580],
    ["M9", 181.380, 30.580],
    ["M9", 181.380, 36.580],
    ["M9", 175.130, 24.580],
    ["M9", 175.130, 30.580],
    ["M9", 175.130, 36.580],
    ["M9", 187.630, 124.580],
    ["M9", 187.630, 130.580],
    ["M9", 187.630, 136.580],
    ["M9", 181.380, 124.580],
    ["M9", 181.380, 130.580],
    ["M9", 181.380, 136.580],
    ["M9", 175.130, 124.580],
    ["M9", 175.130, 130.580],
    ["M9", 175.130, 136.580],
    ["M9", 187.630, 224.580],
    ["M9", 187.630, 230.580],
    ["M9", 187.630, 236.580],
    ["M9", 181.380, 224.580],
    ["M9", 181.380, 230.580],
    ["M9", 181.380, 236.580],
    ["M9", 175.130, 224.580],
    ["M9", 175.130, 230.580],
    ["M9", 175.130, 236.580],
    ["M9", 187.630, 324.580],
    ["M9", 187.630, 330.580],
    ["M9", 187.630, 336.580],
    ["M9", 181.380, 324.580],
    ["M9", 181.380, 330.580],
    ["M9", 181.380, 336.580],
    ["M9", 175.130, 324.580],
    ["M9", 175.130, 330.580],
    ["M9", 175.130, 336.580],
    ["M9", 187.630, 424.580],
    ["M9", 187.630, 430.580],
    ["M9", 187.630, 436.580],
    ["M9", 181.380, 424.580],
    ["M9", 181.380, 430.580],
    ["M9", 181.380, 436.580],
    ["M9", 175.130, 424.580],
    ["M9", 175.130, 430.580],
    ["M9", 175.130, 436.580],
    ["M9", 237.630, 74.580],
    ["M9", 237.630, 80.580],
    ["M9", 237.630, 86.580],
    ["M9", 231.380, 74.580],
    ["M9", 231.380, 80.580],
    ["M9", 231.380, 86.580],
    ["M9", 225.130, 74.580],
    ["M9", 225.130, 80.580],
    ["M9", 225.130, 86.580],
    ["M9", 237.630, 174.580],
    ["M9", 237.630, 180.580],
    ["M9", 237.630, 186.580],
    ["M9", 231.380, 174.580],
    ["M9", 231.380, 180.580],
    ["M9", 231.380, 186.580],
    ["M9", 225.130, 174.580],
    ["M9", 225.130, 180.580],
    ["M9", 225.130, 186.580],
    ["M9", 287.630, 24.580],
    ["M9", 287.630, 30.580],
    ["M9", 287.630, 36.580],
    ["M9", 281.380, 24.580],
    ["M9", 281.380, 30.580],
    ["M9", 281.380, 36.580],
    ["M9", 275.130, 24.580],
    ["M9", 275.130, 30.580],
    ["M9", 275.130, 36.580],
    ["M9", 287.630, 124.580],
    ["M9", 287.630, 130.580],
    ["M9", 287.630, 136.580],
    ["M9", 281.380, 124.580],
    ["M9", 281.380, 130.580],
    ["M9", 281.380, 136.580],
    ["M9", 275.130, 124.580],
    ["M9", 275.130, 130.580],
    ["M9", 275.130, 136.580],
    ["M9", 337.630, 74.580],
    ["M9", 337.630, 80.580],
    ["M9", 337.630, 86.580],
    ["M9", 331.380, 74.580],
    ["M9", 331.380, 80.580],
    ["M9", 331.380, 86.580],
    ["M9", 325.130, 74.580],
    ["M9", 325.130, 80.580],
    ["M9", 325.130, 86.580],
    ["M9", 337.630, 174.580],
    ["M9", 337.630, 180.580],
    ["M9", 337.630, 186.580],
    ["M9", 331.380, 174.580],
    ["M9", 331.380, 180.580],
    ["M9", 331.380, 186.580],
    ["M9", 325.130, 174.580],
    ["M9", 325.130, 180.580],
    ["M9", 325.130, 186.580],
    ["M9", 387.630, 24.580],
    ["M9", 387.630, 30.580],
    ["M9", 387.630, 36.580],
    ["M9", 381.380, 24.580],
    ["M9", 381.380, 30.580],
    ["M9", 381.380, 36.580],
    ["M9", 375.130, 24.580],
    ["M9", 375.130, 30.580],
    ["M9", 375.130, 36.580],
    ["M9", 387.630, 124.580],
    ["M9", 387.630, 130.580],
    ["M9", 387.630, 136.580],
    ["M9", 381.380, 124.580],
    ["M9", 381.380, 130.580],
    ["M9", 381.380, 136.580],
    ["M9", 375.130, 124.580],
    ["M9", 375.130, 130.580],
    ["M9", 375.130, 136.580],
    ["M9", 437.630, 74.580],
    ["M9", 437.630, 80.580],
    ["M9", 437.630, 86.580],
    ["M9", 431.380, 74.580],
    ["M9", 431.380, 80.580],
    ["M9", 431.380, 86.580],
    ["M9", 425.130, 74.580],
    ["M9", 425.130, 80.580],
    ["M9", 425.130, 86.580],
    ["M9", 437.630, 174.580],
    ["M9", 437.630, 180.580],
    ["M9", 437.630, 186.580],
    ["M9", 431.380, 174.580],
    ["M9", 431.380, 180.580],
    ["M9", 431.380, 186.580],
    ["M9", 425.130, 174.580],
    ["M9", 425.130, 180.580],
    ["M9", 425.130, 186.580],
]
