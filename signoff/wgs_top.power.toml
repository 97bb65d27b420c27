# Written by flow/top/power_sources.py from the top's routed DEF; run it again after a change of the grid.
# Bumps of each rail every 43.2 um on the M9 straps, VDD and VSS in a checkerboard,
# each fed at five points along its strap over a 16.0 um pad.
[power]
sources.VDD = [["M9", 5.2, 13.6], ["M9", 5.2, 17.6], ["M9", 5.2, 21.6], ["M9", 5.2, 25.6], ["M9", 5.2, 29.6], ["M9", 48.4, 13.6], ["M9", 48.4, 17.6], ["M9", 48.4, 21.6], ["M9", 48.4, 25.6], ["M9", 48.4, 29.6], ["M9", 91.6, 13.6], ["M9", 91.6, 17.6], ["M9", 91.6, 21.6], ["M9", 91.6, 25.6], ["M9", 91.6, 29.6], ["M9", 134.8, 13.6], ["M9", 134.8, 17.6], ["M9", 134.8, 21.6], ["M9", 134.8, 25.6], ["M9", 134.8, 29.6], ["M9", 178.0, 13.6], ["M9", 178.0, 17.6], ["M9", 178.0, 21.6], ["M9", 178.0, 25.6], ["M9", 178.0, 29.6], ["M9", 221.2, 13.6], ["M9", 221.2, 17.6], ["M9", 221.2, 21.6], ["M9", 221.2, 25.6], ["M9", 221.2, 29.6], ["M9", 264.4, 13.6], ["M9", 264.4, 17.6], ["M9", 264.4, 21.6], ["M9", 264.4, 25.6], ["M9", 264.4, 29.6], ["M9", 307.6, 13.6], ["M9", 307.6, 17.6], ["M9", 307.6, 21.6], ["M9", 307.6, 25.6], ["M9", 307.6, 29.6], ["M9", 350.8, 13.6], ["M9", 350.8, 17.6], ["M9", 350.8, 21.6], ["M9", 350.8, 25.6], ["M9", 350.8, 29.6], ["M9", 394.0, 13.6], ["M9", 394.0, 17.6], ["M9", 394.0, 21.6], ["M9", 394.0, 25.6], ["M9", 394.0, 29.6], ["M9", 437.2, 13.6], ["M9", 437.2, 17.6], ["M9", 437.2, 21.6], ["M9", 437.2, 25.6], ["M9", 437.2, 29.6], ["M9", 5.2, 56.8], ["M9", 5.2, 60.8], ["M9", 5.2, 64.8], ["M9", 5.2, 68.8], ["M9", 5.2, 72.8], ["M9", 48.4, 56.8], ["M9", 48.4, 60.8], ["M9", 48.4, 64.8], ["M9", 48.4, 68.8], ["M9", 48.4, 72.8], ["M9", 91.6, 56.8], ["M9", 91.6, 60.8], ["M9", 91.6, 64.8], ["M9", 91.6, 68.8], ["M9", 91.6, 72.8], ["M9", 134.8, 56.8], ["M9", 134.8, 60.8], ["M9", 134.8, 64.8], ["M9", 134.8, 68.8], ["M9", 134.8, 72.8], ["M9", 178.0, 56.8], ["M9", 178.0, 60.8], ["M9", 178.0, 64.8], ["M9", 178.0, 68.8], ["M9", 178.0, 72.8], ["M9", 221.2, 56.8], ["M9", 221.2, 60.8], ["M9", 221.2, 64.8], ["M9", 221.2, 68.8], ["M9", 221.2, 72.8], ["M9", 264.4, 56.8], ["M9", 264.4, 60.8], ["M9", 264.4, 64.8], ["M9", 264.4, 68.8], ["M9", 264.4, 72.8], ["M9", 307.6, 56.8], ["M9", 307.6, 60.8], ["M9", 307.6, 64.8], ["M9", 307.6, 68.8], ["M9", 307.6, 72.8], ["M9", 350.8, 56.8], ["M9", 350.8, 60.8], ["M9", 350.8, 64.8], ["M9", 350.8, 68.8], ["M9", 350.8, 72.8], ["M9", 394.0, 56.8], ["M9", 394.0, 60.8], ["M9", 394.0, 64.8], ["M9", 394.0, 68.8], ["M9", 394.0, 72.8], ["M9", 437.2, 56.8], ["M9", 437.2, 60.8], ["M9", 437.2, 64.8], ["M9", 437.2, 68.8], ["M9", 437.2, 72.8], ["M9", 5.2, 100.0], ["M9", 5.2, 104.0], ["M9", 5.2, 108.0], ["M9", 5.2, 112.0], ["M9", 5.2, 116.0], ["M9", 48.4, 100.0], ["M9", 48.4, 104.0], ["M9", 48.4, 108.0], ["M9", 48.4, 112.0], ["M9", 48.4, 116.0], ["M9", 91.6, 100.0], ["M9", 91.6, 104.0], ["M9", 91.6, 108.0], ["M9", 91.6, 112.0], ["M9", 91.6, 116.0], ["M9", 134.8, 100.0], ["M9", 134.8, 104.0], ["M9", 134.8, 108.0], ["M9", 134.8, 112.0], ["M9", 134.8, 116.0], ["M9", 178.0, 100.0], ["M9", 178.0, 104.0], ["M9", 178.0, 108.0], ["M9", 178.0, 112.0], ["M9", 178.0, 116.0], ["M9", 221.2, 100.0], ["M9", 221.2, 104.0], ["M9", 221.2, 108.0], ["M9", 221.2, 112.0], ["M9", 221.2, 116.0], ["M9", 264.4, 100.0], ["M9", 264.4, 104.0], ["M9", 264.4, 108.0], ["M9", 264.4, 112.0], ["M9", 264.4, 116.0], ["M9", 307.6, 100.0], ["M9", 307.6, 104.0], ["M9", 307.6, 108.0], ["M9", 307.6, 112.0], ["M9", 307.6, 116.0], ["M9", 350.8, 100.0], ["M9", 350.8, 104.0], ["M9", 350.8, 108.0], ["M9", 350.8, 112.0], ["M9", 350.8, 116.0], ["M9", 394.0, 100.0], ["M9", 394.0, 104.0], ["M9", 394.0, 108.0], ["M9", 394.0, 112.0], ["M9", 394.0, 116.0], ["M9", 437.2, 100.0], ["M9", 437.2, 104.0], ["M9", 437.2, 108.0], ["M9", 437.2, 112.0], ["M9", 437.2, 116.0], ["M9", 5.2, 143.2], ["M9", 5.2, 147.2], ["M9", 5.2, 151.2], ["M9", 5.2, 155.2], ["M9", 5.2, 159.2], ["M9", 48.4, 143.2], ["M9", 48.4, 147.2], ["M9", 48.4, 151.2], ["M9", 48.4, 155.2], ["M9", 48.4, 159.2], ["M9", 91.6, 143.2], ["M9", 91.6, 147.2], ["M9", 91.6, 151.2], ["M9", 91.6, 155.2], ["M9", 91.6, 159.2], ["M9", 134.8, 143.2], ["M9", 134.8, 147.2], ["M9", 134.8, 151.2], ["M9", 134.8, 155.2], ["M9", 134.8, 159.2], ["M9", 178.0, 143.2], ["M9", 178.0, 147.2], ["M9", 178.0, 151.2], ["M9", 178.0, 155.2], ["M9", 178.0, 159.2], ["M9", 221.2, 143.2], ["M9", 221.2, 147.2], ["M9", 221.2, 151.2], ["M9", 221.2, 155.2], ["M9", 221.2, 159.2], ["M9", 264.4, 143.2], ["M9", 264.4, 147.2], ["M9", 264.4, 151.2], ["M9", 264.4, 155.2], ["M9", 264.4, 159.2], ["M9", 307.6, 143.2], ["M9", 307.6, 147.2], ["M9", 307.6, 151.2], ["M9", 307.6, 155.2], ["M9", 307.6, 159.2], ["M9", 350.8, 143.2], ["M9", 350.8, 147.2], ["M9", 350.8, 151.2], ["M9", 350.8, 155.2], ["M9", 350.8, 159.2], ["M9", 394.0, 143.2], ["M9", 394.0, 147.2], ["M9", 394.0, 151.2], ["M9", 394.0, 155.2], ["M9", 394.0, 159.2], ["M9", 437.2, 143.2], ["M9", 437.2, 147.2], ["M9", 437.2, 151.2], ["M9", 437.2, 155.2], ["M9", 437.2, 159.2], ["M9", 5.2, 186.4], ["M9", 5.2, 190.4], ["M9", 5.2, 194.4], ["M9", 5.2, 198.4], ["M9", 5.2, 202.4], ["M9", 48.4, 186.4], ["M9", 48.4, 190.4], ["M9", 48.4, 194.4], ["M9", 48.4, 198.4], ["M9", 48.4, 202.4], ["M9", 91.6, 186.4], ["M9", 91.6, 190.4], ["M9", 91.6, 194.4], ["M9", 91.6, 198.4], ["M9", 91.6, 202.4], ["M9", 134.8, 186.4], ["M9", 134.8, 190.4], ["M9", 134.8, 194.4], ["M9", 134.8, 198.4], ["M9", 134.8, 202.4], ["M9", 178.0, 186.4], ["M9", 178.0, 190.4], ["M9", 178.0, 194.4], ["M9", 178.0, 198.4], ["M9", 178.0, 202.4], ["M9", 221.2, 186.4], ["M9", 221.2, 190.4], ["M9", 221.2, 194.4], ["M9", 221.2, 198.4], ["M9", 221.2, 202.4], ["M9", 264.4, 186.4], ["M9", 264.4, 190.4], ["M9", 264.4, 194.4], ["M9", 264.4, 198.4], ["M9", 264.4, 202.4], ["M9", 307.6, 186.4], ["M9", 307.6, 190.4], ["M9", 307.6, 194.4], ["M9", 307.6, 198.4], ["M9", 307.6, 202.4], ["M9", 350.8, 186.4], ["M9", 350.8, 190.4], ["M9", 350.8, 194.4], ["M9", 350.8, 198.4], ["M9", 350.8, 202.4], ["M9", 394.0, 186.4], ["M9", 394.0, 190.4], ["M9", 394.0, 194.4], ["M9", 394.0, 198.4], ["M9", 394.0, 202.4], ["M9", 437.2, 186.4], ["M9", 437.2, 190.4], ["M9", 437.2, 194.4], ["M9", 437.2, 198.4], ["M9", 437.2, 202.4], ["M9", 5.2, 229.6], ["M9", 5.2, 233.6], ["M9", 5.2, 237.6], ["M9", 5.2, 241.6], ["M9", 5.2, 245.6], ["M9", 48.4, 229.6], ["M9", 48.4, 233.6], ["M9", 48.4, 237.6], ["M9", 48.4, 241.6], ["M9", 48.4, 245.6], ["M9", 91.6, 229.6], ["M9", 91.6, 233.6], ["M9", 91.6, 237.6], ["M9", 91.6, 241.6], ["M9", 91.6, 245.6], ["M9", 134.8, 229.6], ["M9", 134.8, 233.6], ["M9", 134.8, 237.6], ["M9", 134.8, 241.6], ["M9", 134.8, 245.6], ["M9", 178.0, 229.6], ["M9", 178.0, 233.6], ["M9", 178.0, 237.6], ["M9", 178.0, 241.6], ["M9", 178.0, 245.6], ["M9", 221.2, 229.6], ["M9", 221.2, 233.6], ["M9", 221.2, 237.6], ["M9", 221.2, 241.6], ["M9", 221.2, 245.6], ["M9", 264.4, 229.6], ["M9", 264.4, 233.6], ["M9", 264.4, 237.6], ["M9", 264.4, 241.6], ["M9", 264.4, 245.6], ["M9", 307.6, 229.6], ["M9", 307.6, 233.6], ["M9", 307.6, 237.6], ["M9", 307.6, 241.6], ["M9", 307.6, 245.6], ["M9", 350.8, 229.6], ["M9", 350.8, 233.6], ["M9", 350.8, 237.6], ["M9", 350.8, 241.6], ["M9", 350.8, 245.6], ["M9", 394.0, 229.6], ["M9", 394.0, 233.6], ["M9", 394.0, 237.6], ["M9", 394.0, 241.6], ["M9", 394.0, 245.6], ["M9", 437.2, 229.6], ["M9", 437.2, 233.6], ["M9", 437.2, 237.6], ["M9", 437.2, 241.6], ["M9", 437.2, 245.6], ["M9", 5.2, 272.8], ["M9", 5.2, 276.8], ["M9", 5.2, 280.8], ["M9", 5.2, 284.8], ["M9", 5.2, 288.8], ["M9", 48.4, 272.8], ["M9", 48.4, 276.8], ["M9", 48.4, 280.8], ["M9", 48.4, 284.8], ["M9", 48.4, 288.8], ["M9", 91.6, 272.8], ["M9", 91.6, 276.8], ["M9", 91.6, 280.8], ["M9", 91.6, 284.8], ["M9", 91.6, 288.8], ["M9", 134.8, 272.8], ["M9", 134.8, 276.8], ["M9", 134.8, 280.8], ["M9", 134.8, 284.8], ["M9", 134.8, 288.8], ["M9", 178.0, 272.8], ["M9", 178.0, 276.8], ["M9", 178.0, 280.8], ["M9", 178.0, 284.8], ["M9", 178.0, 288.8], ["M9", 221.2, 272.8], ["M9", 221.2, 276.8], ["M9", 221.2, 280.8], ["M9", 221.2, 284.8], ["M9", 221.2, 288.8], ["M9", 264.4, 272.8], ["M9", 264.4, 276.8], ["M9", 264.4, 280.8], ["M9", 264.4, 284.8], ["M9", 264.4, 288.8], ["M9", 307.6, 272.8], ["M9", 307.6, 276.8], ["M9", 307.6, 280.8], ["M9", 307.6, 284.8], ["M9", 307.6, 288.8], ["M9", 350.8, 272.8], ["M9", 350.8, 276.8], ["M9", 350.8, 280.8], ["M9", 350.8, 284.8], ["M9", 350.8, 288.8], ["M9", 394.0, 272.8], ["M9", 394.0, 276.8], ["M9", 394.0, 280.8], ["M9", 394.0, 284.8], ["M9", 394.0, 288.8], ["M9", 437.2, 272.8], ["M9", 437.2, 276.8], ["M9", 437.2, 280.8], ["M9", 437.2, 284.8], ["M9", 437.2, 288.8], ["M9", 5.2, 316.0], ["M9", 5.2, 320.0], ["M9", 5.2, 324.0], ["M9", 5.2, 328.0], ["M9", 5.2, 332.0], ["M9", 48.4, 316.0], ["M9", 48.4, 320.0], ["M9", 48.4, 324.0], ["M9", 48.4, 328.0], ["M9", 48.4, 332.0], ["M9", 91.6, 316.0], ["M9", 91.6, 320.0], ["M9", 91.6, 324.0], ["M9", 91.6, 328.0], ["M9", 91.6, 332.0], ["M9", 134.8, 316.0], ["M9", 134.8, 320.0], ["M9", 134.8, 324.0], ["M9", 134.8, 328.0], ["M9", 134.8, 332.0], ["M9", 178.0, 316.0], ["M9", 178.0, 320.0], ["M9", 178.0, 324.0], ["M9", 178.0, 328.0], ["M9", 178.0, 332.0], ["M9", 221.2, 316.0], ["M9", 221.2, 320.0], ["M9", 221.2, 324.0], ["M9", 221.2, 328.0], ["M9", 221.2, 332.0], ["M9", 264.4, 316.0], ["M9", 264.4, 320.0], ["M9", 264.4, 324.0], ["M9", 264.4, 328.0], ["M9", 264.4, 332.0], ["M9", 307.6, 316.0], ["M9", 307.6, 320.0], ["M9", 307.6, 324.0], ["M9", 307.6, 328.0], ["M9", 307.6, 332.0], ["M9", 350.8, 316.0], ["M9", 350.8, 320.0], ["M9", 350.8, 324.0], ["M9", 350.8, 328.0], ["M9", 350.8, 332.0], ["M9", 394.0, 316.0], ["M9", 394.0, 320.0], ["M9", 394.0, 324.0], ["M9", 394.0, 328.0], ["M9", 394.0, 332.0], ["M9", 437.2, 316.0], ["M9", 437.2, 320.0], ["M9", 437.2, 324.0], ["M9", 437.2, 328.0], ["M9", 437.2, 332.0]]
sources.VSS = [["M9", 23.6, 35.2], ["M9", 23.6, 39.2], ["M9", 23.6, 43.2], ["M9", 23.6, 47.2], ["M9", 23.6, 51.2], ["M9", 66.8, 35.2], ["M9", 66.8, 39.2], ["M9", 66.8, 43.2], ["M9", 66.8, 47.2], ["M9", 66.8, 51.2], ["M9", 110.0, 35.2], ["M9", 110.0, 39.2], ["M9", 110.0, 43.2], ["M9", 110.0, 47.2], ["M9", 110.0, 51.2], ["M9", 153.2, 35.2], ["M9", 153.2, 39.2], ["M9", 153.2, 43.2], ["M9", 153.2, 47.2], ["M9", 153.2, 51.2], ["M9", 196.4, 35.2], ["M9", 196.4, 39.2], ["M9", 196.4, 43.2], ["M9", 196.4, 47.2], ["M9", 196.4, 51.2], ["M9", 239.6, 35.2], ["M9", 239.6, 39.2], ["M9", 239.6, 43.2], ["M9", 239.6, 47.2], ["M9", 239.6, 51.2], ["M9", 282.8, 35.2], ["M9", 282.8, 39.2], ["M9", 282.8, 43.2], ["M9", 282.8, 47.2], ["M9", 282.8, 51.2], ["M9", 326.0, 35.2], ["M9", 326.0, 39.2], ["M9", 326.0, 43.2], ["M9", 326.0, 47.2], ["M9", 326.0, 51.2], ["M9", 369.2, 35.2], ["M9", 369.2, 39.2], ["M9", 369.2, 43.2], ["M9", 369.2, 47.2], ["M9", 369.2, 51.2], ["M9", 412.4, 35.2], ["M9", 412.4, 39.2], ["M9", 412.4, 43.2], ["M9", 412.4, 47.2], ["M9", 412.4, 51.2], ["M9", 23.6, 78.4], ["M9", 23.6, 82.4], ["M9", 23.6, 86.4], ["M9", 23.6, 90.4], ["M9", 23.6, 94.4], ["M9", 66.8, 78.4], ["M9", 66.8, 82.4], ["M9", 66.8, 86.4], ["M9", 66.8, 90.4], ["M9", 66.8, 94.4], ["M9", 110.0, 78.4], ["M9", 110.0, 82.4], ["M9", 110.0, 86.4], ["M9", 110.0, 90.4], ["M9", 110.0, 94.4], ["M9", 153.2, 78.4], ["M9", 153.2, 82.4], ["M9", 153.2, 86.4], ["M9", 153.2, 90.4], ["M9", 153.2, 94.4], ["M9", 196.4, 78.4], ["M9", 196.4, 82.4], ["M9", 196.4, 86.4], ["M9", 196.4, 90.4], ["M9", 196.4, 94.4], ["M9", 239.6, 78.4], ["M9", 239.6, 82.4], ["M9", 239.6, 86.4], ["M9", 239.6, 90.4], ["M9", 239.6, 94.4], ["M9", 282.8, 78.4], ["M9", 282.8, 82.4], ["M9", 282.8, 86.4], ["M9", 282.8, 90.4], ["M9", 282.8, 94.4], ["M9", 326.0, 78.4], ["M9", 326.0, 82.4], ["M9", 326.0, 86.4], ["M9", 326.0, 90.4], ["M9", 326.0, 94.4], ["M9", 369.2, 78.4], ["M9", 369.2, 82.4], ["M9", 369.2, 86.4], ["M9", 369.2, 90.4], ["M9", 369.2, 94.4], ["M9", 412.4, 78.4], ["M9", 412.4, 82.4], ["M9", 412.4, 86.4], ["M9", 412.4, 90.4], ["M9", 412.4, 94.4], ["M9", 23.6, 121.6], ["M9", 23.6, 125.6], ["M9", 23.6, 129.6], ["M9", 23.6, 133.6], ["M9", 23.6, 137.6], ["M9", 66.8, 121.6], ["M9", 66.8, 125.6], ["M9", 66.8, 129.6], ["M9", 66.8, 133.6], ["M9", 66.8, 137.6], ["M9", 110.0, 121.6], ["M9", 110.0, 125.6], ["M9", 110.0, 129.6], ["M9", 110.0, 133.6], ["M9", 110.0, 137.6], ["M9", 153.2, 121.6], ["M9", 153.2, 125.6], ["M9", 153.2, 129.6], ["M9", 153.2, 133.6], ["M9", 153.2, 137.6], ["M9", 196.4, 121.6], ["M9", 196.4, 125.6], ["M9", 196.4, 129.6], ["M9", 196.4, 133.6], ["M9", 196.4, 137.6], ["M9", 239.6, 121.6], ["M9", 239.6, 125.6], ["M9", 239.6, 129.6], ["M9", 239.6, 133.6], ["M9", 239.6, 137.6], ["M9", 282.8, 121.6], ["M9", 282.8, 125.6], ["M9", 282.8, 129.6], ["M9", 282.8, 133.6], ["M9", 282.8, 137.6], ["M9", 326.0, 121.6], ["M9", 326.0, 125.6], ["M9", 326.0, 129.6], ["M9", 326.0, 133.6], ["M9", 326.0, 137.6], ["M9", 369.2, 121.6], ["M9", 369.2, 125.6], ["M9", 369.2, 129.6], ["M9", 369.2, 133.6], ["M9", 369.2, 137.6], ["M9", 412.4, 121.6], ["M9", 412.4, 125.6], ["M9", 412.4, 129.6], ["M9", 412.4, 133.6], ["M9", 412.4, 137.6], ["M9", 23.6, 164.8], ["M9", 23.6, 168.8], ["M9", 23.6, 172.8], ["M9", 23.6, 176.8], ["M9", 23.6, 180.8], ["M9", 66.8, 164.8], ["M9", 66.8, 168.8], ["M9", 66.8, 172.8], ["M9", 66.8, 176.8], ["M9", 66.8, 180.8], ["M9", 110.0, 164.8], ["M9", 110.0, 168.8], ["M9", 110.0, 172.8], ["M9", 110.0, 176.8], ["M9", 110.0, 180.8], ["M9", 153.2, 164.8], ["M9", 153.2, 168.8], ["M9", 153.2, 172.8], ["M9", 153.2, 176.8], ["M9", 153.2, 180.8], ["M9", 196.4, 164.8], ["M9", 196.4, 168.8], ["M9", 196.4, 172.8], ["M9", 196.4, 176.8], ["M9", 196.4, 180.8], ["M9", 239.6, 164.8], ["M9", 239.6, 168.8], ["M9", 239.6, 172.8], ["M9", 239.6, 176.8], ["M9", 239.6, 180.8], ["M9", 282.8, 164.8], ["M9", 282.8, 168.8], ["M9", 282.8, 172.8], ["M9", 282.8, 176.8], ["M9", 282.8, 180.8], ["M9", 326.0, 164.8], ["M9", 326.0, 168.8], ["M9", 326.0, 172.8], ["M9", 326.0, 176.8], ["M9", 326.0, 180.8], ["M9", 369.2, 164.8], ["M9", 369.2, 168.8], ["M9", 369.2, 172.8], ["M9", 369.2, 176.8], ["M9", 369.2, 180.8], ["M9", 412.4, 164.8], ["M9", 412.4, 168.8], ["M9", 412.4, 172.8], ["M9", 412.4, 176.8], ["M9", 412.4, 180.8], ["M9", 23.6, 208.0], ["M9", 23.6, 212.0], ["M9", 23.6, 216.0], ["M9", 23.6, 220.0], ["M9", 23.6, 224.0], ["M9", 66.8, 208.0], ["M9", 66.8, 212.0], ["M9", 66.8, 216.0], ["M9", 66.8, 220.0], ["M9", 66.8, 224.0], ["M9", 110.0, 208.0], ["M9", 110.0, 212.0], ["M9", 110.0, 216.0], ["M9", 110.0, 220.0], ["M9", 110.0, 224.0], ["M9", 153.2, 208.0], ["M9", 153.2, 212.0], ["M9", 153.2, 216.0], ["M9", 153.2, 220.0], ["M9", 153.2, 224.0], ["M9", 196.4, 208.0], ["M9", 196.4, 212.0], ["M9", 196.4, 216.0], ["M9", 196.4, 220.0], ["M9", 196.4, 224.0], ["M9", 239.6, 208.0], ["M9", 239.6, 212.0], ["M9", 239.6, 216.0], ["M9", 239.6, 220.0], ["M9", 239.6, 224.0], ["M9", 282.8, 208.0], ["M9", 282.8, 212.0], ["M9", 282.8, 216.0], ["M9", 282.8, 220.0], ["M9", 282.8, 224.0], ["M9", 326.0, 208.0], ["M9", 326.0, 212.0], ["M9", 326.0, 216.0], ["M9", 326.0, 220.0], ["M9", 326.0, 224.0], ["M9", 369.2, 208.0], ["M9", 369.2, 212.0], ["M9", 369.2, 216.0], ["M9", 369.2, 220.0], ["M9", 369.2, 224.0], ["M9", 412.4, 208.0], ["M9", 412.4, 212.0], ["M9", 412.4, 216.0], ["M9", 412.4, 220.0], ["M9", 412.4, 224.0], ["M9", 23.6, 251.2], ["M9", 23.6, 255.2], ["M9", 23.6, 259.2], ["M9", 23.6, 263.2], ["M9", 23.6, 267.2], ["M9", 66.8, 251.2], ["M9", 66.8, 255.2], ["M9", 66.8, 259.2], ["M9", 66.8, 263.2], ["M9", 66.8, 267.2], ["M9", 110.0, 251.2], ["M9", 110.0, 255.2], ["M9", 110.0, 259.2], ["M9", 110.0, 263.2], ["M9", 110.0, 267.2], ["M9", 153.2, 251.2], ["M9", 153.2, 255.2], ["M9", 153.2, 259.2], ["M9", 153.2, 263.2], ["M9", 153.2, 267.2], ["M9", 196.4, 251.2], ["M9", 196.4, 255.2], ["M9", 196.4, 259.2], ["M9", 196.4, 263.2], ["M9", 196.4, 267.2], ["M9", 239.6, 251.2], ["M9", 239.6, 255.2], ["M9", 239.6, 259.2], ["M9", 239.6, 263.2], ["M9", 239.6, 267.2], ["M9", 282.8, 251.2], ["M9", 282.8, 255.2], ["M9", 282.8, 259.2], ["M9", 282.8, 263.2], ["M9", 282.8, 267.2], ["M9", 326.0, 251.2], ["M9", 326.0, 255.2], ["M9", 326.0, 259.2], ["M9", 326.0, 263.2], ["M9", 326.0, 267.2], ["M9", 369.2, 251.2], ["M9", 369.2, 255.2], ["M9", 369.2, 259.2], ["M9", 369.2, 263.2], ["M9", 369.2, 267.2], ["M9", 412.4, 251.2], ["M9", 412.4, 255.2], ["M9", 412.4, 259.2], ["M9", 412.4, 263.2], ["M9", 412.4, 267.2], ["M9", 23.6, 294.4], ["M9", 23.6, 298.4], ["M9", 23.6, 302.4], ["M9", 23.6, 306.4], ["M9", 23.6, 310.4], ["M9", 66.8, 294.4], ["M9", 66.8, 298.4], ["M9", 66.8, 302.4], ["M9", 66.8, 306.4], ["M9", 66.8, 310.4], ["M9", 110.0, 294.4], ["M9", 110.0, 298.4], ["M9", 110.0, 302.4], ["M9", 110.0, 306.4], ["M9", 110.0, 310.4], ["M9", 153.2, 294.4], ["M9", 153.2, 298.4], ["M9", 153.2, 302.4], ["M9", 153.2, 306.4], ["M9", 153.2, 310.4], ["M9", 196.4, 294.4], ["M9", 196.4, 298.4], ["M9", 196.4, 302.4], ["M9", 196.4, 306.4], ["M9", 196.4, 310.4], ["M9", 239.6, 294.4], ["M9", 239.6, 298.4], ["M9", 239.6, 302.4], ["M9", 239.6, 306.4], ["M9", 239.6, 310.4], ["M9", 282.8, 294.4], ["M9", 282.8, 298.4], ["M9", 282.8, 302.4], ["M9", 282.8, 306.4], ["M9", 282.8, 310.4], ["M9", 326.0, 294.4], ["M9", 326.0, 298.4], ["M9", 326.0, 302.4], ["M9", 326.0, 306.4], ["M9", 326.0, 310.4], ["M9", 369.2, 294.4], ["M9", 369.2, 298.4], ["M9", 369.2, 302.4], ["M9", 369.2, 306.4], ["M9", 369.2, 310.4], ["M9", 412.4, 294.4], ["M9", 412.4, 298.4], ["M9", 412.4, 302.4], ["M9", 412.4, 306.4], ["M9", 412.4, 310.4]]
