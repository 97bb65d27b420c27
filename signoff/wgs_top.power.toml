# Written by flow/top/power_sources.py from the top's routed DEF; run it again after a change of the grid.
# Bumps of each rail every 43.2 um, VDD and VSS in a checkerboard, each feeding every M9
# strap of its net under its 16.0 um pad at five points along the strap.
[power]
sources.VDD = [["M9", 11.0, 13.6], ["M9", 11.0, 17.6], ["M9", 11.0, 21.6], ["M9", 11.0, 25.6], ["M9", 11.0, 29.6], ["M9", 5.0, 13.6], ["M9", 5.0, 17.6], ["M9", 5.0, 21.6], ["M9", 5.0, 25.6], ["M9", 5.0, 29.6], ["M9", 59.0, 13.6], ["M9", 59.0, 17.6], ["M9", 59.0, 21.6], ["M9", 59.0, 25.6], ["M9", 59.0, 29.6], ["M9", 53.0, 13.6], ["M9", 53.0, 17.6], ["M9", 53.0, 21.6], ["M9", 53.0, 25.6], ["M9", 53.0, 29.6], ["M9", 47.0, 13.6], ["M9", 47.0, 17.6], ["M9", 47.0, 21.6], ["M9", 47.0, 25.6], ["M9", 47.0, 29.6], ["M9", 101.0, 13.6], ["M9", 101.0, 17.6], ["M9", 101.0, 21.6], ["M9", 101.0, 25.6], ["M9", 101.0, 29.6], ["M9", 95.0, 13.6], ["M9", 95.0, 17.6], ["M9", 95.0, 21.6], ["M9", 95.0, 25.6], ["M9", 95.0, 29.6], ["M9", 89.0, 13.6], ["M9", 89.0, 17.6], ["M9", 89.0, 21.6], ["M9", 89.0, 25.6], ["M9", 89.0, 29.6], ["M9", 143.0, 13.6], ["M9", 143.0, 17.6], ["M9", 143.0, 21.6], ["M9", 143.0, 25.6], ["M9", 143.0, 29.6], ["M9", 137.0, 13.6], ["M9", 137.0, 17.6], ["M9", 137.0, 21.6], ["M9", 137.0, 25.6], ["M9", 137.0, 29.6], ["M9", 131.0, 13.6], ["M9", 131.0, 17.6], ["M9", 131.0, 21.6], ["M9", 131.0, 25.6], ["M9", 131.0, 29.6], ["M9", 185.0, 13.6], ["M9", 185.0, 17.6], ["M9", 185.0, 21.6], ["M9", 185.0, 25.6], ["M9", 185.0, 29.6], ["M9", 179.0, 13.6], ["M9", 179.0, 17.6], ["M9", 179.0, 21.6], ["M9", 179.0, 25.6], ["M9", 179.0, 29.6], ["M9", 173.0, 13.6], ["M9", 173.0, 17.6], ["M9", 173.0, 21.6], ["M9", 173.0, 25.6], ["M9", 173.0, 29.6], ["M9", 227.0, 13.6], ["M9", 227.0, 17.6], ["M9", 227.0, 21.6], ["M9", 227.0, 25.6], ["M9", 227.0, 29.6], ["M9", 221.0, 13.6], ["M9", 221.0, 17.6], ["M9", 221.0, 21.6], ["M9", 221.0, 25.6], ["M9", 221.0, 29.6], ["M9", 275.0, 13.6], ["M9", 275.0, 17.6], ["M9", 275.0, 21.6], ["M9", 275.0, 25.6], ["M9", 275.0, 29.6], ["M9", 269.0, 13.6], ["M9", 269.0, 17.6], ["M9", 269.0, 21.6], ["M9", 269.0, 25.6], ["M9", 269.0, 29.6], ["M9", 263.0, 13.6], ["M9", 263.0, 17.6], ["M9", 263.0, 21.6], ["M9", 263.0, 25.6], ["M9", 263.0, 29.6], ["M9", 317.0, 13.6], ["M9", 317.0, 17.6], ["M9", 317.0, 21.6], ["M9", 317.0, 25.6], ["M9", 317.0, 29.6], ["M9", 311.0, 13.6], ["M9", 311.0, 17.6], ["M9", 311.0, 21.6], ["M9", 311.0, 25.6], ["M9", 311.0, 29.6], ["M9", 305.0, 13.6], ["M9", 305.0, 17.6], ["M9", 305.0, 21.6], ["M9", 305.0, 25.6], ["M9", 305.0, 29.6], ["M9", 359.0, 13.6], ["M9", 359.0, 17.6], ["M9", 359.0, 21.6], ["M9", 359.0, 25.6], ["M9", 359.0, 29.6], ["M9", 353.0, 13.6], ["M9", 353.0, 17.6], ["M9", 353.0, 21.6], ["M9", 353.0, 25.6], ["M9", 353.0, 29.6], ["M9", 347.0, 13.6], ["M9", 347.0, 17.6], ["M9", 347.0, 21.6], ["M9", 347.0, 25.6], ["M9", 347.0, 29.6], ["M9", 401.0, 13.6], ["M9", 401.0, 17.6], ["M9", 401.0, 21.6], ["M9", 401.0, 25.6], ["M9", 401.0, 29.6], ["M9", 395.0, 13.6], ["M9", 395.0, 17.6], ["M9", 395.0, 21.6], ["M9", 395.0, 25.6], ["M9", 395.0, 29.6], ["M9", 389.0, 13.6], ["M9", 389.0, 17.6], ["M9", 389.0, 21.6], ["M9", 389.0, 25.6], ["M9", 389.0, 29.6], ["M9", 443.0, 13.6], ["M9", 443.0, 17.6], ["M9", 443.0, 21.6], ["M9", 443.0, 25.6], ["M9", 443.0, 29.6], ["M9", 437.0, 13.6], ["M9", 437.0, 17.6], ["M9", 437.0, 21.6], ["M9", 437.0, 25.6], ["M9", 437.0, 29.6], ["M9", 11.0, 56.8], ["M9", 11.0, 60.8], ["M9", 11.0, 64.8], ["M9", 11.0, 68.8], ["M9", 11.0, 72.8], ["M9", 5.0, 56.8], ["M9", 5.0, 60.8], ["M9", 5.0, 64.8], ["M9", 5.0, 68.8], ["M9", 5.0, 72.8], ["M9", 59.0, 56.8], ["M9", 59.0, 60.8], ["M9", 59.0, 64.8], ["M9", 59.0, 68.8], ["M9", 59.0, 72.8], ["M9", 53.0, 56.8], ["M9", 53.0, 60.8], ["M9", 53.0, 64.8], ["M9", 53.0, 68.8], ["M9", 53.0, 72.8], ["M9", 47.0, 56.8], ["M9", 47.0, 60.8], ["M9", 47.0, 64.8], ["M9", 47.0, 68.8], ["M9", 47.0, 72.8], ["M9", 101.0, 56.8], ["M9", 101.0, 60.8], ["M9", 101.0, 64.8], ["M9", 101.0, 68.8], ["M9", 101.0, 72.8], ["M9", 95.0, 56.8], ["M9", 95.0, 60.8], ["M9", 95.0, 64.8], ["M9", 95.0, 68.8], ["M9", 95.0, 72.8], ["M9", 89.0, 56.8], ["M9", 89.0, 60.8], ["M9", 89.0, 64.8], ["M9", 89.0, 68.8], ["M9", 89.0, 72.8], ["M9", 143.0, 56.8], ["M9", 143.0, 60.8], ["M9", 143.0, 64.8], ["M9", 143.0, 68.8], ["M9", 143.0, 72.8], ["M9", 137.0, 56.8], ["M9", 137.0, 60.8], ["M9", 137.0, 64.8], ["M9", 137.0, 68.8], ["M9", 137.0, 72.8], ["M9", 131.0, 56.8], ["M9", 131.0, 60.8], ["M9", 131.0, 64.8], ["M9", 131.0, 68.8], ["M9", 131.0, 72.8], ["M9", 185.0, 56.8], ["M9", 185.0, 60.8], ["M9", 185.0, 64.8], ["M9", 185.0, 68.8], ["M9", 185.0, 72.8], ["M9", 179.0, 56.8], ["M9", 179.0, 60.8], ["M9", 179.0, 64.8], ["M9", 179.0, 68.8], ["M9", 179.0, 72.8], ["M9", 173.0, 56.8], ["M9", 173.0, 60.8], ["M9", 173.0, 64.8], ["M9", 173.0, 68.8], ["M9", 173.0, 72.8], ["M9", 227.0, 56.8], ["M9", 227.0, 60.8], ["M9", 227.0, 64.8], ["M9", 227.0, 68.8], ["M9", 227.0, 72.8], ["M9", 221.0, 56.8], ["M9", 221.0, 60.8], ["M9", 221.0, 64.8], ["M9", 221.0, 68.8], ["M9", 221.0, 72.8], ["M9", 275.0, 56.8], ["M9", 275.0, 60.8], ["M9", 275.0, 64.8], ["M9", 275.0, 68.8], ["M9", 275.0, 72.8], ["M9", 269.0, 56.8], ["M9", 269.0, 60.8], ["M9", 269.0, 64.8], ["M9", 269.0, 68.8], ["M9", 269.0, 72.8], ["M9", 263.0, 56.8], ["M9", 263.0, 60.8], ["M9", 263.0, 64.8], ["M9", 263.0, 68.8], ["M9", 263.0, 72.8], ["M9", 317.0, 56.8], ["M9", 317.0, 60.8], ["M9", 317.0, 64.8], ["M9", 317.0, 68.8], ["M9", 317.0, 72.8], ["M9", 311.0, 56.8], ["M9", 311.0, 60.8], ["M9", 311.0, 64.8], ["M9", 311.0, 68.8], ["M9", 311.0, 72.8], ["M9", 305.0, 56.8], ["M9", 305.0, 60.8], ["M9", 305.0, 64.8], ["M9", 305.0, 68.8], ["M9", 305.0, 72.8], ["M9", 359.0, 56.8], ["M9", 359.0, 60.8], ["M9", 359.0, 64.8], ["M9", 359.0, 68.8], ["M9", 359.0, 72.8], ["M9", 353.0, 56.8], ["M9", 353.0, 60.8], ["M9", 353.0, 64.8], ["M9", 353.0, 68.8], ["M9", 353.0, 72.8], ["M9", 347.0, 56.8], ["M9", 347.0, 60.8], ["M9", 347.0, 64.8], ["M9", 347.0, 68.8], ["M9", 347.0, 72.8], ["M9", 401.0, 56.8], ["M9", 401.0, 60.8], ["M9", 401.0, 64.8], ["M9", 401.0, 68.8], ["M9", 401.0, 72.8], ["M9", 395.0, 56.8], ["M9", 395.0, 60.8], ["M9", 395.0, 64.8], ["M9", 395.0, 68.8], ["M9", 395.0, 72.8], ["M9", 389.0, 56.8], ["M9", 389.0, 60.8], ["M9", 389.0, 64.8], ["M9", 389.0, 68.8], ["M9", 389.0, 72.8], ["M9", 443.0, 56.8], ["M9", 443.0, 60.8], ["M9", 443.0, 64.8], ["M9", 443.0, 68.8], ["M9", 443.0, 72.8], ["M9", 437.0, 56.8], ["M9", 437.0, 60.8], ["M9", 437.0, 64.8], ["M9", 437.0, 68.8], ["M9", 437.0, 72.8], ["M9", 11.0, 100.0], ["M9", 11.0, 104.0], ["M9", 11.0, 108.0], ["M9", 11.0, 112.0], ["M9", 11.0, 116.0], ["M9", 5.0, 100.0], ["M9", 5.0, 104.0], ["M9", 5.0, 108.0], ["M9", 5.0, 112.0], ["M9", 5.0, 116.0], ["M9", 59.0, 100.0], ["M9", 59.0, 104.0], ["M9", 59.0, 108.0], ["M9", 59.0, 112.0], ["M9", 59.0, 116.0], ["M9", 53.0, 100.0], ["M9", 53.0, 104.0], ["M9", 53.0, 108.0], ["M9", 53.0, 112.0], ["M9", 53.0, 116.0], ["M9", 47.0, 100.0], ["M9", 47.0, 104.0], ["M9", 47.0, 108.0], ["M9", 47.0, 112.0], ["M9", 47.0, 116.0], ["M9", 101.0, 100.0], ["M9", 101.0, 104.0], ["M9", 101.0, 108.0], ["M9", 101.0, 112.0], ["M9", 101.0, 116.0], ["M9", 95.0, 100.0], ["M9", 95.0, 104.0], ["M9", 95.0, 108.0], ["M9", 95.0, 112.0], ["M9", 95.0, 116.0], ["M9", 89.0, 100.0], ["M9", 89.0, 104.0], ["M9", 89.0, 108.0], ["M9", 89.0, 112.0], ["M9", 89.0, 116.0], ["M9", 143.0, 100.0], ["M9", 143.0, 104.0], ["M9", 143.0, 108.0], ["M9", 143.0, 112.0], ["M9", 143.0, 116.0], ["M9", 137.0, 100.0], ["M9", 137.0, 104.0], ["M9", 137.0, 108.0], ["M9", 137.0, 112.0], ["M9", 137.0, 116.0], ["M9", 131.0, 100.0], ["M9", 131.0, 104.0], ["M9", 131.0, 108.0], ["M9", 131.0, 112.0], ["M9", 131.0, 116.0], ["M9", 185.0, 100.0], ["M9", 185.0, 104.0], ["M9", 185.0, 108.0], ["M9", 185.0, 112.0], ["M9", 185.0, 116.0], ["M9", 179.0, 100.0], ["M9", 179.0, 104.0], ["M9", 179.0, 108.0], ["M9", 179.0, 112.0], ["M9", 179.0, 116.0], ["M9", 173.0, 100.0], ["M9", 173.0, 104.0], ["M9", 173.0, 108.0], ["M9", 173.0, 112.0], ["M9", 173.0, 116.0], ["M9", 227.0, 100.0], ["M9", 227.0, 104.0], ["M9", 227.0, 108.0], ["M9", 227.0, 112.0], ["M9", 227.0, 116.0], ["M9", 221.0, 100.0], ["M9", 221.0, 104.0], ["M9", 221.0, 108.0], ["M9", 221.0, 112.0], ["M9", 221.0, 116.0], ["M9", 275.0, 100.0], ["M9", 275.0, 104.0], ["M9", 275.0, 108.0], ["M9", 275.0, 112.0], ["M9", 275.0, 116.0], ["M9", 269.0, 100.0], ["M9", 269.0, 104.0], ["M9", 269.0, 108.0], ["M9", 269.0, 112.0], ["M9", 269.0, 116.0], ["M9", 263.0, 100.0], ["M9", 263.0, 104.0], ["M9", 263.0, 108.0], ["M9", 263.0, 112.0], ["M9", 263.0, 116.0], ["M9", 317.0, 100.0], ["M9", 317.0, 104.0], ["M9", 317.0, 108.0], ["M9", 317.0, 112.0], ["M9", 317.0, 116.0], ["M9", 311.0, 100.0], ["M9", 311.0, 104.0], ["M9", 311.0, 108.0], ["M9", 311.0, 112.0], ["M9", 311.0, 116.0], ["M9", 305.0, 100.0], ["M9", 305.0, 104.0], ["M9", 305.0, 108.0], ["M9", 305.0, 112.0], ["M9", 305.0, 116.0], ["M9", 359.0, 100.0], ["M9", 359.0, 104.0], ["M9", 359.0, 108.0], ["M9", 359.0, 112.0], ["M9", 359.0, 116.0], ["M9", 353.0, 100.0], ["M9", 353.0, 104.0], ["M9", 353.0, 108.0], ["M9", 353.0, 112.0], ["M9", 353.0, 116.0], ["M9", 347.0, 100.0], ["M9", 347.0, 104.0], ["M9", 347.0, 108.0], ["M9", 347.0, 112.0], ["M9", 347.0, 116.0], ["M9", 401.0, 100.0], ["M9", 401.0, 104.0], ["M9", 401.0, 108.0], ["M9", 401.0, 112.0], ["M9", 401.0, 116.0], ["M9", 395.0, 100.0], ["M9", 395.0, 104.0], ["M9", 395.0, 108.0], ["M9", 395.0, 112.0], ["M9", 395.0, 116.0], ["M9", 389.0, 100.0], ["M9", 389.0, 104.0], ["M9", 389.0, 108.0], ["M9", 389.0, 112.0], ["M9", 389.0, 116.0], ["M9", 443.0, 100.0], ["M9", 443.0, 104.0], ["M9", 443.0, 108.0], ["M9", 443.0, 112.0], ["M9", 443.0, 116.0], ["M9", 437.0, 100.0], ["M9", 437.0, 104.0], ["M9", 437.0, 108.0], ["M9", 437.0, 112.0], ["M9", 437.0, 116.0], ["M9", 11.0, 143.2], ["M9", 11.0, 147.2], ["M9", 11.0, 151.2], ["M9", 11.0, 155.2], ["M9", 11.0, 159.2], ["M9", 5.0, 143.2], ["M9", 5.0, 147.2], ["M9", 5.0, 151.2], ["M9", 5.0, 155.2], ["M9", 5.0, 159.2], ["M9", 59.0, 143.2], ["M9", 59.0, 147.2], ["M9", 59.0, 151.2], ["M9", 59.0, 155.2], ["M9", 59.0, 159.2], ["M9", 53.0, 143.2], ["M9", 53.0, 147.2], ["M9", 53.0, 151.2], ["M9", 53.0, 155.2], ["M9", 53.0, 159.2], ["M9", 47.0, 143.2], ["M9", 47.0, 147.2], ["M9", 47.0, 151.2], ["M9", 47.0, 155.2], ["M9", 47.0, 159.2], ["M9", 101.0, 143.2], ["M9", 101.0, 147.2], ["M9", 101.0, 151.2], ["M9", 101.0, 155.2], ["M9", 101.0, 159.2], ["M9", 95.0, 143.2], ["M9", 95.0, 147.2], ["M9", 95.0, 151.2], ["M9", 95.0, 155.2], ["M9", 95.0, 159.2], ["M9", 89.0, 143.2], ["M9", 89.0, 147.2], ["M9", 89.0, 151.2], ["M9", 89.0, 155.2], ["M9", 89.0, 159.2], ["M9", 143.0, 143.2], ["M9", 143.0, 147.2], ["M9", 143.0, 151.2], ["M9", 143.0, 155.2], ["M9", 143.0, 159.2], ["M9", 137.0, 143.2], ["M9", 137.0, 147.2], ["M9", 137.0, 151.2], ["M9", 137.0, 155.2], ["M9", 137.0, 159.2], ["M9", 131.0, 143.2], ["M9", 131.0, 147.2], ["M9", 131.0, 151.2], ["M9", 131.0, 155.2], ["M9", 131.0, 159.2], ["M9", 185.0, 143.2], ["M9", 185.0, 147.2], ["M9", 185.0, 151.2], ["M9", 185.0, 155.2], ["M9", 185.0, 159.2], ["M9", 179.0, 143.2], ["M9", 179.0, 147.2], ["M9", 179.0, 151.2], ["M9", 179.0, 155.2], ["M9", 179.0, 159.2], ["M9", 173.0, 143.2], ["M9", 173.0, 147.2], ["M9", 173.0, 151.2], ["M9", 173.0, 155.2], ["M9", 173.0, 159.2], ["M9", 227.0, 143.2], ["M9", 227.0, 147.2], ["M9", 227.0, 151.2], ["M9", 227.0, 155.2], ["M9", 227.0, 159.2], ["M9", 221.0, 143.2], ["M9", 221.0, 147.2], ["M9", 221.0, 151.2], ["M9", 221.0, 155.2], ["M9", 221.0, 159.2], ["M9", 275.0, 143.2], ["M9", 275.0, 147.2], ["M9", 275.0, 151.2], ["M9", 275.0, 155.2], ["M9", 275.0, 159.2], ["M9", 269.0, 143.2], ["M9", 269.0, 147.2], ["M9", 269.0, 151.2], ["M9", 269.0, 155.2], ["M9", 269.0, 159.2], ["M9", 263.0, 143.2], ["M9", 263.0, 147.2], ["M9", 263.0, 151.2], ["M9", 263.0, 155.2], ["M9", 263.0, 159.2], ["M9", 317.0, 143.2], ["M9", 317.0, 147.2], ["M9", 317.0, 151.2], ["M9", 317.0, 155.2], ["M9", 317.0, 159.2], ["M9", 311.0, 143.2], ["M9", 311.0, 147.2], ["M9", 311.0, 151.2], ["M9", 311.0, 155.2], ["M9", 311.0, 159.2], ["M9", 305.0, 143.2], ["M9", 305.0, 147.2], ["M9", 305.0, 151.2], ["M9", 305.0, 155.2], ["M9", 305.0, 159.2], ["M9", 359.0, 143.2], ["M9", 359.0, 147.2], ["M9", 359.0, 151.2], ["M9", 359.0, 155.2], ["M9", 359.0, 159.2], ["M9", 353.0, 143.2], ["M9", 353.0, 147.2], ["M9", 353.0, 151.2], ["M9", 353.0, 155.2], ["M9", 353.0, 159.2], ["M9", 347.0, 143.2], ["M9", 347.0, 147.2], ["M9", 347.0, 151.2], ["M9", 347.0, 155.2], ["M9", 347.0, 159.2], ["M9", 401.0, 143.2], ["M9", 401.0, 147.2], ["M9", 401.0, 151.2], ["M9", 401.0, 155.2], ["M9", 401.0, 159.2], ["M9", 395.0, 143.2], ["M9", 395.0, 147.2], ["M9", 395.0, 151.2], ["M9", 395.0, 155.2], ["M9", 395.0, 159.2], ["M9", 389.0, 143.2], ["M9", 389.0, 147.2], ["M9", 389.0, 151.2], ["M9", 389.0, 155.2], ["M9", 389.0, 159.2], ["M9", 443.0, 143.2], ["M9", 443.0, 147.2], ["M9", 443.0, 151.2], ["M9", 443.0, 155.2], ["M9", 443.0, 159.2], ["M9", 437.0, 143.2], ["M9", 437.0, 147.2], ["M9", 437.0, 151.2], ["M9", 437.0, 155.2], ["M9", 437.0, 159.2], ["M9", 11.0, 186.4], ["M9", 11.0, 190.4], ["M9", 11.0, 194.4], ["M9", 11.0, 198.4], ["M9", 11.0, 202.4], ["M9", 5.0, 186.4], ["M9", 5.0, 190.4], ["M9", 5.0, 194.4], ["M9", 5.0, 198.4], ["M9", 5.0, 202.4], ["M9", 59.0, 186.4], ["M9", 59.0, 190.4], ["M9", 59.0, 194.4], ["M9", 59.0, 198.4], ["M9", 59.0, 202.4], ["M9", 53.0, 186.4], ["M9", 53.0, 190.4], ["M9", 53.0, 194.4], ["M9", 53.0, 198.4], ["M9", 53.0, 202.4], ["M9", 47.0, 186.4], ["M9", 47.0, 190.4], ["M9", 47.0, 194.4], ["M9", 47.0, 198.4], ["M9", 47.0, 202.4], ["M9", 101.0, 186.4], ["M9", 101.0, 190.4], ["M9", 101.0, 194.4], ["M9", 101.0, 198.4], ["M9", 101.0, 202.4], ["M9", 95.0, 186.4], ["M9", 95.0, 190.4], ["M9", 95.0, 194.4], ["M9", 95.0, 198.4], ["M9", 95.0, 202.4], ["M9", 89.0, 186.4], ["M9", 89.0, 190.4], ["M9", 89.0, 194.4], ["M9", 89.0, 198.4], ["M9", 89.0, 202.4], ["M9", 143.0, 186.4], ["M9", 143.0, 190.4], ["M9", 143.0, 194.4], ["M9", 143.0, 198.4], ["M9", 143.0, 202.4], ["M9", 137.0, 186.4], ["M9", 137.0, 190.4], ["M9", 137.0, 194.4], ["M9", 137.0, 198.4], ["M9", 137.0, 202.4], ["M9", 131.0, 186.4], ["M9", 131.0, 190.4], ["M9", 131.0, 194.4], ["M9", 131.0, 198.4], ["M9", 131.0, 202.4], ["M9", 185.0, 186.4], ["M9", 185.0, 190.4], ["M9", 185.0, 194.4], ["M9", 185.0, 198.4], ["M9", 185.0, 202.4], ["M9", 179.0, 186.4], ["M9", 179.0, 190.4], ["M9", 179.0, 194.4], ["M9", 179.0, 198.4], ["M9", 179.0, 202.4], ["M9", 173.0, 186.4], ["M9", 173.0, 190.4], ["M9", 173.0, 194.4], ["M9", 173.0, 198.4], ["M9", 173.0, 202.4], ["M9", 227.0, 186.4], ["M9", 227.0, 190.4], ["M9", 227.0, 194.4], ["M9", 227.0, 198.4], ["M9", 227.0, 202.4], ["M9", 221.0, 186.4], ["M9", 221.0, 190.4], ["M9", 221.0, 194.4], ["M9", 221.0, 198.4], ["M9", 221.0, 202.4], ["M9", 275.0, 186.4], ["M9", 275.0, 190.4], ["M9", 275.0, 194.4], ["M9", 275.0, 198.4], ["M9", 275.0, 202.4], ["M9", 269.0, 186.4], ["M9", 269.0, 190.4], ["M9", 269.0, 194.4], ["M9", 269.0, 198.4], ["M9", 269.0, 202.4], ["M9", 263.0, 186.4], ["M9", 263.0, 190.4], ["M9", 263.0, 194.4], ["M9", 263.0, 198.4], ["M9", 263.0, 202.4], ["M9", 317.0, 186.4], ["M9", 317.0, 190.4], ["M9", 317.0, 194.4], ["M9", 317.0, 198.4], ["M9", 317.0, 202.4], ["M9", 311.0, 186.4], ["M9", 311.0, 190.4], ["M9", 311.0, 194.4], ["M9", 311.0, 198.4], ["M9", 311.0, 202.4], ["M9", 305.0, 186.4], ["M9", 305.0, 190.4], ["M9", 305.0, 194.4], ["M9", 305.0, 198.4], ["M9", 305.0, 202.4], ["M9", 359.0, 186.4], ["M9", 359.0, 190.4], ["M9", 359.0, 194.4], ["M9", 359.0, 198.4], ["M9", 359.0, 202.4], ["M9", 353.0, 186.4], ["M9", 353.0, 190.4], ["M9", 353.0, 194.4], ["M9", 353.0, 198.4], ["M9", 353.0, 202.4], ["M9", 347.0, 186.4], ["M9", 347.0, 190.4], ["M9", 347.0, 194.4], ["M9", 347.0, 198.4], ["M9", 347.0, 202.4], ["M9", 401.0, 186.4], ["M9", 401.0, 190.4], ["M9", 401.0, 194.4], ["M9", 401.0, 198.4], ["M9", 401.0, 202.4], ["M9", 395.0, 186.4], ["M9", 395.0, 190.4], ["M9", 395.0, 194.4], ["M9", 395.0, 198.4], ["M9", 395.0, 202.4], ["M9", 389.0, 186.4], ["M9", 389.0, 190.4], ["M9", 389.0, 194.4], ["M9", 389.0, 198.4], ["M9", 389.0, 202.4], ["M9", 443.0, 186.4], ["M9", 443.0, 190.4], ["M9", 443.0, 194.4], ["M9", 443.0, 198.4], ["M9", 443.0, 202.4], ["M9", 437.0, 186.4], ["M9", 437.0, 190.4], ["M9", 437.0, 194.4], ["M9", 437.0, 198.4], ["M9", 437.0, 202.4], ["M9", 11.0, 229.6], ["M9", 11.0, 233.6], ["M9", 11.0, 237.6], ["M9", 11.0, 241.6], ["M9", 11.0, 245.6], ["M9", 5.0, 229.6], ["M9", 5.0, 233.6], ["M9", 5.0, 237.6], ["M9", 5.0, 241.6], ["M9", 5.0, 245.6], ["M9", 59.0, 229.6], ["M9", 59.0, 233.6], ["M9", 59.0, 237.6], ["M9", 59.0, 241.6], ["M9", 59.0, 245.6], ["M9", 53.0, 229.6], ["M9", 53.0, 233.6], ["M9", 53.0, 237.6], ["M9", 53.0, 241.6], ["M9", 53.0, 245.6], ["M9", 47.0, 229.6], ["M9", 47.0, 233.6], ["M9", 47.0, 237.6], ["M9", 47.0, 241.6], ["M9", 47.0, 245.6], ["M9", 101.0, 229.6], ["M9", 101.0, 233.6], ["M9", 101.0, 237.6], ["M9", 101.0, 241.6], ["M9", 101.0, 245.6], ["M9", 95.0, 229.6], ["M9", 95.0, 233.6], ["M9", 95.0, 237.6], ["M9", 95.0, 241.6], ["M9", 95.0, 245.6], ["M9", 89.0, 229.6], ["M9", 89.0, 233.6], ["M9", 89.0, 237.6], ["M9", 89.0, 241.6], ["M9", 89.0, 245.6], ["M9", 143.0, 229.6], ["M9", 143.0, 233.6], ["M9", 143.0, 237.6], ["M9", 143.0, 241.6], ["M9", 143.0, 245.6], ["M9", 137.0, 229.6], ["M9", 137.0, 233.6], ["M9", 137.0, 237.6], ["M9", 137.0, 241.6], ["M9", 137.0, 245.6], ["M9", 131.0, 229.6], ["M9", 131.0, 233.6], ["M9", 131.0, 237.6], ["M9", 131.0, 241.6], ["M9", 131.0, 245.6], ["M9", 185.0, 229.6], ["M9", 185.0, 233.6], ["M9", 185.0, 237.6], ["M9", 185.0, 241.6], ["M9", 185.0, 245.6], ["M9", 179.0, 229.6], ["M9", 179.0, 233.6], ["M9", 179.0, 237.6], ["M9", 179.0, 241.6], ["M9", 179.0, 245.6], ["M9", 173.0, 229.6], ["M9", 173.0, 233.6], ["M9", 173.0, 237.6], ["M9", 173.0, 241.6], ["M9", 173.0, 245.6], ["M9", 227.0, 229.6], ["M9", 227.0, 233.6], ["M9", 227.0, 237.6], ["M9", 227.0, 241.6], ["M9", 227.0, 245.6], ["M9", 221.0, 229.6], ["M9", 221.0, 233.6], ["M9", 221.0, 237.6], ["M9", 221.0, 241.6], ["M9", 221.0, 245.6], ["M9", 275.0, 229.6], ["M9", 275.0, 233.6], ["M9", 275.0, 237.6], ["M9", 275.0, 241.6], ["M9", 275.0, 245.6], ["M9", 269.0, 229.6], ["M9", 269.0, 233.6], ["M9", 269.0, 237.6], ["M9", 269.0, 241.6], ["M9", 269.0, 245.6], ["M9", 263.0, 229.6], ["M9", 263.0, 233.6], ["M9", 263.0, 237.6], ["M9", 263.0, 241.6], ["M9", 263.0, 245.6], ["M9", 317.0, 229.6], ["M9", 317.0, 233.6], ["M9", 317.0, 237.6], ["M9", 317.0, 241.6], ["M9", 317.0, 245.6], ["M9", 311.0, 229.6], ["M9", 311.0, 233.6], ["M9", 311.0, 237.6], ["M9", 311.0, 241.6], ["M9", 311.0, 245.6], ["M9", 305.0, 229.6], ["M9", 305.0, 233.6], ["M9", 305.0, 237.6], ["M9", 305.0, 241.6], ["M9", 305.0, 245.6], ["M9", 359.0, 229.6], ["M9", 359.0, 233.6], ["M9", 359.0, 237.6], ["M9", 359.0, 241.6], ["M9", 359.0, 245.6], ["M9", 353.0, 229.6], ["M9", 353.0, 233.6], ["M9", 353.0, 237.6], ["M9", 353.0, 241.6], ["M9", 353.0, 245.6], ["M9", 347.0, 229.6], ["M9", 347.0, 233.6], ["M9", 347.0, 237.6], ["M9", 347.0, 241.6], ["M9", 347.0, 245.6], ["M9", 401.0, 229.6], ["M9", 401.0, 233.6], ["M9", 401.0, 237.6], ["M9", 401.0, 241.6], ["M9", 401.0, 245.6], ["M9", 395.0, 229.6], ["M9", 395.0, 233.6], ["M9", 395.0, 237.6], ["M9", 395.0, 241.6], ["M9", 395.0, 245.6], ["M9", 389.0, 229.6], ["M9", 389.0, 233.6], ["M9", 389.0, 237.6], ["M9", 389.0, 241.6], ["M9", 389.0, 245.6], ["M9", 443.0, 229.6], ["M9", 443.0, 233.6], ["M9", 443.0, 237.6], ["M9", 443.0, 241.6], ["M9", 443.0, 245.6], ["M9", 437.0, 229.6], ["M9", 437.0, 233.6], ["M9", 437.0, 237.6], ["M9", 437.0, 241.6], ["M9", 437.0, 245.6], ["M9", 11.0, 272.8], ["M9", 11.0, 276.8], ["M9", 11.0, 280.8], ["M9", 11.0, 284.8], ["M9", 11.0, 288.8], ["M9", 5.0, 272.8], ["M9", 5.0, 276.8], ["M9", 5.0, 280.8], ["M9", 5.0, 284.8], ["M9", 5.0, 288.8], ["M9", 59.0, 272.8], ["M9", 59.0, 276.8], ["M9", 59.0, 280.8], ["M9", 59.0, 284.8], ["M9", 59.0, 288.8], ["M9", 53.0, 272.8], ["M9", 53.0, 276.8], ["M9", 53.0, 280.8], ["M9", 53.0, 284.8], ["M9", 53.0, 288.8], ["M9", 47.0, 272.8], ["M9", 47.0, 276.8], ["M9", 47.0, 280.8], ["M9", 47.0, 284.8], ["M9", 47.0, 288.8], ["M9", 101.0, 272.8], ["M9", 101.0, 276.8], ["M9", 101.0, 280.8], ["M9", 101.0, 284.8], ["M9", 101.0, 288.8], ["M9", 95.0, 272.8], ["M9", 95.0, 276.8], ["M9", 95.0, 280.8], ["M9", 95.0, 284.8], ["M9", 95.0, 288.8], ["M9", 89.0, 272.8], ["M9", 89.0, 276.8], ["M9", 89.0, 280.8], ["M9", 89.0, 284.8], ["M9", 89.0, 288.8], ["M9", 143.0, 272.8], ["M9", 143.0, 276.8], ["M9", 143.0, 280.8], ["M9", 143.0, 284.8], ["M9", 143.0, 288.8], ["M9", 137.0, 272.8], ["M9", 137.0, 276.8], ["M9", 137.0, 280.8], ["M9", 137.0, 284.8], ["M9", 137.0, 288.8], ["M9", 131.0, 272.8], ["M9", 131.0, 276.8], ["M9", 131.0, 280.8], ["M9", 131.0, 284.8], ["M9", 131.0, 288.8], ["M9", 185.0, 272.8], ["M9", 185.0, 276.8], ["M9", 185.0, 280.8], ["M9", 185.0, 284.8], ["M9", 185.0, 288.8], ["M9", 179.0, 272.8], ["M9", 179.0, 276.8], ["M9", 179.0, 280.8], ["M9", 179.0, 284.8], ["M9", 179.0, 288.8], ["M9", 173.0, 272.8], ["M9", 173.0, 276.8], ["M9", 173.0, 280.8], ["M9", 173.0, 284.8], ["M9", 173.0, 288.8], ["M9", 227.0, 272.8], ["M9", 227.0, 276.8], ["M9", 227.0, 280.8], ["M9", 227.0, 284.8], ["M9", 227.0, 288.8], ["M9", 221.0, 272.8], ["M9", 221.0, 276.8], ["M9", 221.0, 280.8], ["M9", 221.0, 284.8], ["M9", 221.0, 288.8], ["M9", 275.0, 272.8], ["M9", 275.0, 276.8], ["M9", 275.0, 280.8], ["M9", 275.0, 284.8], ["M9", 275.0, 288.8], ["M9", 269.0, 272.8], ["M9", 269.0, 276.8], ["M9", 269.0, 280.8], ["M9", 269.0, 284.8], ["M9", 269.0, 288.8], ["M9", 263.0, 272.8], ["M9", 263.0, 276.8], ["M9", 263.0, 280.8], ["M9", 263.0, 284.8], ["M9", 263.0, 288.8], ["M9", 317.0, 272.8], ["M9", 317.0, 276.8], ["M9", 317.0, 280.8], ["M9", 317.0, 284.8], ["M9", 317.0, 288.8], ["M9", 311.0, 272.8], ["M9", 311.0, 276.8], ["M9", 311.0, 280.8], ["M9", 311.0, 284.8], ["M9", 311.0, 288.8], ["M9", 305.0, 272.8], ["M9", 305.0, 276.8], ["M9", 305.0, 280.8], ["M9", 305.0, 284.8], ["M9", 305.0, 288.8], ["M9", 359.0, 272.8], ["M9", 359.0, 276.8], ["M9", 359.0, 280.8], ["M9", 359.0, 284.8], ["M9", 359.0, 288.8], ["M9", 353.0, 272.8], ["M9", 353.0, 276.8], ["M9", 353.0, 280.8], ["M9", 353.0, 284.8], ["M9", 353.0, 288.8], ["M9", 347.0, 272.8], ["M9", 347.0, 276.8], ["M9", 347.0, 280.8], ["M9", 347.0, 284.8], ["M9", 347.0, 288.8], ["M9", 401.0, 272.8], ["M9", 401.0, 276.8], ["M9", 401.0, 280.8], ["M9", 401.0, 284.8], ["M9", 401.0, 288.8], ["M9", 395.0, 272.8], ["M9", 395.0, 276.8], ["M9", 395.0, 280.8], ["M9", 395.0, 284.8], ["M9", 395.0, 288.8], ["M9", 389.0, 272.8], ["M9", 389.0, 276.8], ["M9", 389.0, 280.8], ["M9", 389.0, 284.8], ["M9", 389.0, 288.8], ["M9", 443.0, 272.8], ["M9", 443.0, 276.8], ["M9", 443.0, 280.8], ["M9", 443.0, 284.8], ["M9", 443.0, 288.8], ["M9", 437.0, 272.8], ["M9", 437.0, 276.8], ["M9", 437.0, 280.8], ["M9", 437.0, 284.8], ["M9", 437.0, 288.8], ["M9", 11.0, 316.0], ["M9", 11.0, 320.0], ["M9", 11.0, 324.0], ["M9", 11.0, 328.0], ["M9", 11.0, 332.0], ["M9", 5.0, 316.0], ["M9", 5.0, 320.0], ["M9", 5.0, 324.0], ["M9", 5.0, 328.0], ["M9", 5.0, 332.0], ["M9", 59.0, 316.0], ["M9", 59.0, 320.0], ["M9", 59.0, 324.0], ["M9", 59.0, 328.0], ["M9", 59.0, 332.0], ["M9", 53.0, 316.0], ["M9", 53.0, 320.0], ["M9", 53.0, 324.0], ["M9", 53.0, 328.0], ["M9", 53.0, 332.0], ["M9", 47.0, 316.0], ["M9", 47.0, 320.0], ["M9", 47.0, 324.0], ["M9", 47.0, 328.0], ["M9", 47.0, 332.0], ["M9", 101.0, 316.0], ["M9", 101.0, 320.0], ["M9", 101.0, 324.0], ["M9", 101.0, 328.0], ["M9", 101.0, 332.0], ["M9", 95.0, 316.0], ["M9", 95.0, 320.0], ["M9", 95.0, 324.0], ["M9", 95.0, 328.0], ["M9", 95.0, 332.0], ["M9", 89.0, 316.0], ["M9", 89.0, 320.0], ["M9", 89.0, 324.0], ["M9", 89.0, 328.0], ["M9", 89.0, 332.0], ["M9", 143.0, 316.0], ["M9", 143.0, 320.0], ["M9", 143.0, 324.0], ["M9", 143.0, 328.0], ["M9", 143.0, 332.0], ["M9", 137.0, 316.0], ["M9", 137.0, 320.0], ["M9", 137.0, 324.0], ["M9", 137.0, 328.0], ["M9", 137.0, 332.0], ["M9", 131.0, 316.0], ["M9", 131.0, 320.0], ["M9", 131.0, 324.0], ["M9", 131.0, 328.0], ["M9", 131.0, 332.0], ["M9", 185.0, 316.0], ["M9", 185.0, 320.0], ["M9", 185.0, 324.0], ["M9", 185.0, 328.0], ["M9", 185.0, 332.0], ["M9", 179.0, 316.0], ["M9", 179.0, 320.0], ["M9", 179.0, 324.0], ["M9", 179.0, 328.0], ["M9", 179.0, 332.0], ["M9", 173.0, 316.0], ["M9", 173.0, 320.0], ["M9", 173.0, 324.0], ["M9", 173.0, 328.0], ["M9", 173.0, 332.0], ["M9", 227.0, 316.0], ["M9", 227.0, 320.0], ["M9", 227.0, 324.0], ["M9", 227.0, 328.0], ["M9", 227.0, 332.0], ["M9", 221.0, 316.0], ["M9", 221.0, 320.0], ["M9", 221.0, 324.0], ["M9", 221.0, 328.0], ["M9", 221.0, 332.0], ["M9", 275.0, 316.0], ["M9", 275.0, 320.0], ["M9", 275.0, 324.0], ["M9", 275.0, 328.0], ["M9", 275.0, 332.0], ["M9", 269.0, 316.0], ["M9", 269.0, 320.0], ["M9", 269.0, 324.0], ["M9", 269.0, 328.0], ["M9", 269.0, 332.0], ["M9", 263.0, 316.0], ["M9", 263.0, 320.0], ["M9", 263.0, 324.0], ["M9", 263.0, 328.0], ["M9", 263.0, 332.0], ["M9", 317.0, 316.0], ["M9", 317.0, 320.0], ["M9", 317.0, 324.0], ["M9", 317.0, 328.0], ["M9", 317.0, 332.0], ["M9", 311.0, 316.0], ["M9", 311.0, 320.0], ["M9", 311.0, 324.0], ["M9", 311.0, 328.0], ["M9", 311.0, 332.0], ["M9", 305.0, 316.0], ["M9", 305.0, 320.0], ["M9", 305.0, 324.0], ["M9", 305.0, 328.0], ["M9", 305.0, 332.0], ["M9", 359.0, 316.0], ["M9", 359.0, 320.0], ["M9", 359.0, 324.0], ["M9", 359.0, 328.0], ["M9", 359.0, 332.0], ["M9", 353.0, 316.0], ["M9", 353.0, 320.0], ["M9", 353.0, 324.0], ["M9", 353.0, 328.0], ["M9", 353.0, 332.0], ["M9", 347.0, 316.0], ["M9", 347.0, 320.0], ["M9", 347.0, 324.0], ["M9", 347.0, 328.0], ["M9", 347.0, 332.0], ["M9", 401.0, 316.0], ["M9", 401.0, 320.0], ["M9", 401.0, 324.0], ["M9", 401.0, 328.0], ["M9", 401.0, 332.0], ["M9", 395.0, 316.0], ["M9", 395.0, 320.0], ["M9", 395.0, 324.0], ["M9", 395.0, 328.0], ["M9", 395.0, 332.0], ["M9", 389.0, 316.0], ["M9", 389.0, 320.0], ["M9", 389.0, 324.0], ["M9", 389.0, 328.0], ["M9", 389.0, 332.0], ["M9", 443.0, 316.0], ["M9", 443.0, 320.0], ["M9", 443.0, 324.0], ["M9", 443.0, 328.0], ["M9", 443.0, 332.0], ["M9", 437.0, 316.0], ["M9", 437.0, 320.0], ["M9", 437.0, 324.0], ["M9", 437.0, 328.0], ["M9", 437.0, 332.0]]
sources.VSS = [["M9", 32.0, 35.2], ["M9", 32.0, 39.2], ["M9", 32.0, 43.2], ["M9", 32.0, 47.2], ["M9", 32.0, 51.2], ["M9", 26.0, 35.2], ["M9", 26.0, 39.2], ["M9", 26.0, 43.2], ["M9", 26.0, 47.2], ["M9", 26.0, 51.2], ["M9", 80.0, 35.2], ["M9", 80.0, 39.2], ["M9", 80.0, 43.2], ["M9", 80.0, 47.2], ["M9", 80.0, 51.2], ["M9", 74.0, 35.2], ["M9", 74.0, 39.2], ["M9", 74.0, 43.2], ["M9", 74.0, 47.2], ["M9", 74.0, 51.2], ["M9", 68.0, 35.2], ["M9", 68.0, 39.2], ["M9", 68.0, 43.2], ["M9", 68.0, 47.2], ["M9", 68.0, 51.2], ["M9", 122.0, 35.2], ["M9", 122.0, 39.2], ["M9", 122.0, 43.2], ["M9", 122.0, 47.2], ["M9", 122.0, 51.2], ["M9", 116.0, 35.2], ["M9", 116.0, 39.2], ["M9", 116.0, 43.2], ["M9", 116.0, 47.2], ["M9", 116.0, 51.2], ["M9", 110.0, 35.2], ["M9", 110.0, 39.2], ["M9", 110.0, 43.2], ["M9", 110.0, 47.2], ["M9", 110.0, 51.2], ["M9", 164.0, 35.2], ["M9", 164.0, 39.2], ["M9", 164.0, 43.2], ["M9", 164.0, 47.2], ["M9", 164.0, 51.2], ["M9", 158.0, 35.2], ["M9", 158.0, 39.2], ["M9", 158.0, 43.2], ["M9", 158.0, 47.2], ["M9", 158.0, 51.2], ["M9", 152.0, 35.2], ["M9", 152.0, 39.2], ["M9", 152.0, 43.2], ["M9", 152.0, 47.2], ["M9", 152.0, 51.2], ["M9", 206.0, 35.2], ["M9", 206.0, 39.2], ["M9", 206.0, 43.2], ["M9", 206.0, 47.2], ["M9", 206.0, 51.2], ["M9", 200.0, 35.2], ["M9", 200.0, 39.2], ["M9", 200.0, 43.2], ["M9", 200.0, 47.2], ["M9", 200.0, 51.2], ["M9", 248.0, 35.2], ["M9", 248.0, 39.2], ["M9", 248.0, 43.2], ["M9", 248.0, 47.2], ["M9", 248.0, 51.2], ["M9", 242.0, 35.2], ["M9", 242.0, 39.2], ["M9", 242.0, 43.2], ["M9", 242.0, 47.2], ["M9", 242.0, 51.2], ["M9", 296.0, 35.2], ["M9", 296.0, 39.2], ["M9", 296.0, 43.2], ["M9", 296.0, 47.2], ["M9", 296.0, 51.2], ["M9", 290.0, 35.2], ["M9", 290.0, 39.2], ["M9", 290.0, 43.2], ["M9", 290.0, 47.2], ["M9", 290.0, 51.2], ["M9", 284.0, 35.2], ["M9", 284.0, 39.2], ["M9", 284.0, 43.2], ["M9", 284.0, 47.2], ["M9", 284.0, 51.2], ["M9", 338.0, 35.2], ["M9", 338.0, 39.2], ["M9", 338.0, 43.2], ["M9", 338.0, 47.2], ["M9", 338.0, 51.2], ["M9", 332.0, 35.2], ["M9", 332.0, 39.2], ["M9", 332.0, 43.2], ["M9", 332.0, 47.2], ["M9", 332.0, 51.2], ["M9", 326.0, 35.2], ["M9", 326.0, 39.2], ["M9", 326.0, 43.2], ["M9", 326.0, 47.2], ["M9", 326.0, 51.2], ["M9", 380.0, 35.2], ["M9", 380.0, 39.2], ["M9", 380.0, 43.2], ["M9", 380.0, 47.2], ["M9", 380.0, 51.2], ["M9", 374.0, 35.2], ["M9", 374.0, 39.2], ["M9", 374.0, 43.2], ["M9", 374.0, 47.2], ["M9", 374.0, 51.2], ["M9", 368.0, 35.2], ["M9", 368.0, 39.2], ["M9", 368.0, 43.2], ["M9", 368.0, 47.2], ["M9", 368.0, 51.2], ["M9", 422.0, 35.2], ["M9", 422.0, 39.2], ["M9", 422.0, 43.2], ["M9", 422.0, 47.2], ["M9", 422.0, 51.2], ["M9", 416.0, 35.2], ["M9", 416.0, 39.2], ["M9", 416.0, 43.2], ["M9", 416.0, 47.2], ["M9", 416.0, 51.2], ["M9", 32.0, 78.4], ["M9", 32.0, 82.4], ["M9", 32.0, 86.4], ["M9", 32.0, 90.4], ["M9", 32.0, 94.4], ["M9", 26.0, 78.4], ["M9", 26.0, 82.4], ["M9", 26.0, 86.4], ["M9", 26.0, 90.4], ["M9", 26.0, 94.4], ["M9", 80.0, 78.4], ["M9", 80.0, 82.4], ["M9", 80.0, 86.4], ["M9", 80.0, 90.4], ["M9", 80.0, 94.4], ["M9", 74.0, 78.4], ["M9", 74.0, 82.4], ["M9", 74.0, 86.4], ["M9", 74.0, 90.4], ["M9", 74.0, 94.4], ["M9", 68.0, 78.4], ["M9", 68.0, 82.4], ["M9", 68.0, 86.4], ["M9", 68.0, 90.4], ["M9", 68.0, 94.4], ["M9", 122.0, 78.4], ["M9", 122.0, 82.4], ["M9", 122.0, 86.4], ["M9", 122.0, 90.4], ["M9", 122.0, 94.4], ["M9", 116.0, 78.4], ["M9", 116.0, 82.4], ["M9", 116.0, 86.4], ["M9", 116.0, 90.4], ["M9", 116.0, 94.4], ["M9", 110.0, 78.4], ["M9", 110.0, 82.4], ["M9", 110.0, 86.4], ["M9", 110.0, 90.4], ["M9", 110.0, 94.4], ["M9", 164.0, 78.4], ["M9", 164.0, 82.4], ["M9", 164.0, 86.4], ["M9", 164.0, 90.4], ["M9", 164.0, 94.4], ["M9", 158.0, 78.4], ["M9", 158.0, 82.4], ["M9", 158.0, 86.4], ["M9", 158.0, 90.4], ["M9", 158.0, 94.4], ["M9", 152.0, 78.4], ["M9", 152.0, 82.4], ["M9", 152.0, 86.4], ["M9", 152.0, 90.4], ["M9", 152.0, 94.4], ["M9", 206.0, 78.4], ["M9", 206.0, 82.4], ["M9", 206.0, 86.4], ["M9", 206.0, 90.4], ["M9", 206.0, 94.4], ["M9", 200.0, 78.4], ["M9", 200.0, 82.4], ["M9", 200.0, 86.4], ["M9", 200.0, 90.4], ["M9", 200.0, 94.4], ["M9", 248.0, 78.4], ["M9", 248.0, 82.4], ["M9", 248.0, 86.4], ["M9", 248.0, 90.4], ["M9", 248.0, 94.4], ["M9", 242.0, 78.4], ["M9", 242.0, 82.4], ["M9", 242.0, 86.4], ["M9", 242.0, 90.4], ["M9", 242.0, 94.4], ["M9", 296.0, 78.4], ["M9", 296.0, 82.4], ["M9", 296.0, 86.4], ["M9", 296.0, 90.4], ["M9", 296.0, 94.4], ["M9", 290.0, 78.4], ["M9", 290.0, 82.4], ["M9", 290.0, 86.4], ["M9", 290.0, 90.4], ["M9", 290.0, 94.4], ["M9", 284.0, 78.4], ["M9", 284.0, 82.4], ["M9", 284.0, 86.4], ["M9", 284.0, 90.4], ["M9", 284.0, 94.4], ["M9", 338.0, 78.4], ["M9", 338.0, 82.4], ["M9", 338.0, 86.4], ["M9", 338.0, 90.4], ["M9", 338.0, 94.4], ["M9", 332.0, 78.4], ["M9", 332.0, 82.4], ["M9", 332.0, 86.4], ["M9", 332.0, 90.4], ["M9", 332.0, 94.4], ["M9", 326.0, 78.4], ["M9", 326.0, 82.4], ["M9", 326.0, 86.4], ["M9", 326.0, 90.4], ["M9", 326.0, 94.4], ["M9", 380.0, 78.4], ["M9", 380.0, 82.4], ["M9", 380.0, 86.4], ["M9", 380.0, 90.4], ["M9", 380.0, 94.4], ["M9", 374.0, 78.4], ["M9", 374.0, 82.4], ["M9", 374.0, 86.4], ["M9", 374.0, 90.4], ["M9", 374.0, 94.4], ["M9", 368.0, 78.4], ["M9", 368.0, 82.4], ["M9", 368.0, 86.4], ["M9", 368.0, 90.4], ["M9", 368.0, 94.4], ["M9", 422.0, 78.4], ["M9", 422.0, 82.4], ["M9", 422.0, 86.4], ["M9", 422.0, 90.4], ["M9", 422.0, 94.4], ["M9", 416.0, 78.4], ["M9", 416.0, 82.4], ["M9", 416.0, 86.4], ["M9", 416.0, 90.4], ["M9", 416.0, 94.4], ["M9", 32.0, 121.6], ["M9", 32.0, 125.6], ["M9", 32.0, 129.6], ["M9", 32.0, 133.6], ["M9", 32.0, 137.6], ["M9", 26.0, 121.6], ["M9", 26.0, 125.6], ["M9", 26.0, 129.6], ["M9", 26.0, 133.6], ["M9", 26.0, 137.6], ["M9", 80.0, 121.6], ["M9", 80.0, 125.6], ["M9", 80.0, 129.6], ["M9", 80.0, 133.6], ["M9", 80.0, 137.6], ["M9", 74.0, 121.6], ["M9", 74.0, 125.6], ["M9", 74.0, 129.6], ["M9", 74.0, 133.6], ["M9", 74.0, 137.6], ["M9", 68.0, 121.6], ["M9", 68.0, 125.6], ["M9", 68.0, 129.6], ["M9", 68.0, 133.6], ["M9", 68.0, 137.6], ["M9", 122.0, 121.6], ["M9", 122.0, 125.6], ["M9", 122.0, 129.6], ["M9", 122.0, 133.6], ["M9", 122.0, 137.6], ["M9", 116.0, 121.6], ["M9", 116.0, 125.6], ["M9", 116.0, 129.6], ["M9", 116.0, 133.6], ["M9", 116.0, 137.6], ["M9", 110.0, 121.6], ["M9", 110.0, 125.6], ["M9", 110.0, 129.6], ["M9", 110.0, 133.6], ["M9", 110.0, 137.6], ["M9", 164.0, 121.6], ["M9", 164.0, 125.6], ["M9", 164.0, 129.6], ["M9", 164.0, 133.6], ["M9", 164.0, 137.6], ["M9", 158.0, 121.6], ["M9", 158.0, 125.6], ["M9", 158.0, 129.6], ["M9", 158.0, 133.6], ["M9", 158.0, 137.6], ["M9", 152.0, 121.6], ["M9", 152.0, 125.6], ["M9", 152.0, 129.6], ["M9", 152.0, 133.6], ["M9", 152.0, 137.6], ["M9", 206.0, 121.6], ["M9", 206.0, 125.6], ["M9", 206.0, 129.6], ["M9", 206.0, 133.6], ["M9", 206.0, 137.6], ["M9", 200.0, 121.6], ["M9", 200.0, 125.6], ["M9", 200.0, 129.6], ["M9", 200.0, 133.6], ["M9", 200.0, 137.6], ["M9", 248.0, 121.6], ["M9", 248.0, 125.6], ["M9", 248.0, 129.6], ["M9", 248.0, 133.6], ["M9", 248.0, 137.6], ["M9", 242.0, 121.6], ["M9", 242.0, 125.6], ["M9", 242.0, 129.6], ["M9", 242.0, 133.6], ["M9", 242.0, 137.6], ["M9", 296.0, 121.6], ["M9", 296.0, 125.6], ["M9", 296.0, 129.6], ["M9", 296.0, 133.6], ["M9", 296.0, 137.6], ["M9", 290.0, 121.6], ["M9", 290.0, 125.6], ["M9", 290.0, 129.6], ["M9", 290.0, 133.6], ["M9", 290.0, 137.6], ["M9", 284.0, 121.6], ["M9", 284.0, 125.6], ["M9", 284.0, 129.6], ["M9", 284.0, 133.6], ["M9", 284.0, 137.6], ["M9", 338.0, 121.6], ["M9", 338.0, 125.6], ["M9", 338.0, 129.6], ["M9", 338.0, 133.6], ["M9", 338.0, 137.6], ["M9", 332.0, 121.6], ["M9", 332.0, 125.6], ["M9", 332.0, 129.6], ["M9", 332.0, 133.6], ["M9", 332.0, 137.6], ["M9", 326.0, 121.6], ["M9", 326.0, 125.6], ["M9", 326.0, 129.6], ["M9", 326.0, 133.6], ["M9", 326.0, 137.6], ["M9", 380.0, 121.6], ["M9", 380.0, 125.6], ["M9", 380.0, 129.6], ["M9", 380.0, 133.6], ["M9", 380.0, 137.6], ["M9", 374.0, 121.6], ["M9", 374.0, 125.6], ["M9", 374.0, 129.6], ["M9", 374.0, 133.6], ["M9", 374.0, 137.6], ["M9", 368.0, 121.6], ["M9", 368.0, 125.6], ["M9", 368.0, 129.6], ["M9", 368.0, 133.6], ["M9", 368.0, 137.6], ["M9", 422.0, 121.6], ["M9", 422.0, 125.6], ["M9", 422.0, 129.6], ["M9", 422.0, 133.6], ["M9", 422.0, 137.6], ["M9", 416.0, 121.6], ["M9", 416.0, 125.6], ["M9", 416.0, 129.6], ["M9", 416.0, 133.6], ["M9", 416.0, 137.6], ["M9", 32.0, 164.8], ["M9", 32.0, 168.8], ["M9", 32.0, 172.8], ["M9", 32.0, 176.8], ["M9", 32.0, 180.8], ["M9", 26.0, 164.8], ["M9", 26.0, 168.8], ["M9", 26.0, 172.8], ["M9", 26.0, 176.8], ["M9", 26.0, 180.8], ["M9", 80.0, 164.8], ["M9", 80.0, 168.8], ["M9", 80.0, 172.8], ["M9", 80.0, 176.8], ["M9", 80.0, 180.8], ["M9", 74.0, 164.8], ["M9", 74.0, 168.8], ["M9", 74.0, 172.8], ["M9", 74.0, 176.8], ["M9", 74.0, 180.8], ["M9", 68.0, 164.8], ["M9", 68.0, 168.8], ["M9", 68.0, 172.8], ["M9", 68.0, 176.8], ["M9", 68.0, 180.8], ["M9", 122.0, 164.8], ["M9", 122.0, 168.8], ["M9", 122.0, 172.8], ["M9", 122.0, 176.8], ["M9", 122.0, 180.8], ["M9", 116.0, 164.8], ["M9", 116.0, 168.8], ["M9", 116.0, 172.8], ["M9", 116.0, 176.8], ["M9", 116.0, 180.8], ["M9", 110.0, 164.8], ["M9", 110.0, 168.8], ["M9", 110.0, 172.8], ["M9", 110.0, 176.8], ["M9", 110.0, 180.8], ["M9", 164.0, 164.8], ["M9", 164.0, 168.8], ["M9", 164.0, 172.8], ["M9", 164.0, 176.8], ["M9", 164.0, 180.8], ["M9", 158.0, 164.8], ["M9", 158.0, 168.8], ["M9", 158.0, 172.8], ["M9", 158.0, 176.8], ["M9", 158.0, 180.8], ["M9", 152.0, 164.8], ["M9", 152.0, 168.8], ["M9", 152.0, 172.8], ["M9", 152.0, 176.8], ["M9", 152.0, 180.8], ["M9", 206.0, 164.8], ["M9", 206.0, 168.8], ["M9", 206.0, 172.8], ["M9", 206.0, 176.8], ["M9", 206.0, 180.8], ["M9", 200.0, 164.8], ["M9", 200.0, 168.8], ["M9", 200.0, 172.8], ["M9", 200.0, 176.8], ["M9", 200.0, 180.8], ["M9", 248.0, 164.8], ["M9", 248.0, 168.8], ["M9", 248.0, 172.8], ["M9", 248.0, 176.8], ["M9", 248.0, 180.8], ["M9", 242.0, 164.8], ["M9", 242.0, 168.8], ["M9", 242.0, 172.8], ["M9", 242.0, 176.8], ["M9", 242.0, 180.8], ["M9", 296.0, 164.8], ["M9", 296.0, 168.8], ["M9", 296.0, 172.8], ["M9", 296.0, 176.8], ["M9", 296.0, 180.8], ["M9", 290.0, 164.8], ["M9", 290.0, 168.8], ["M9", 290.0, 172.8], ["M9", 290.0, 176.8], ["M9", 290.0, 180.8], ["M9", 284.0, 164.8], ["M9", 284.0, 168.8], ["M9", 284.0, 172.8], ["M9", 284.0, 176.8], ["M9", 284.0, 180.8], ["M9", 338.0, 164.8], ["M9", 338.0, 168.8], ["M9", 338.0, 172.8], ["M9", 338.0, 176.8], ["M9", 338.0, 180.8], ["M9", 332.0, 164.8], ["M9", 332.0, 168.8], ["M9", 332.0, 172.8], ["M9", 332.0, 176.8], ["M9", 332.0, 180.8], ["M9", 326.0, 164.8], ["M9", 326.0, 168.8], ["M9", 326.0, 172.8], ["M9", 326.0, 176.8], ["M9", 326.0, 180.8], ["M9", 380.0, 164.8], ["M9", 380.0, 168.8], ["M9", 380.0, 172.8], ["M9", 380.0, 176.8], ["M9", 380.0, 180.8], ["M9", 374.0, 164.8], ["M9", 374.0, 168.8], ["M9", 374.0, 172.8], ["M9", 374.0, 176.8], ["M9", 374.0, 180.8], ["M9", 368.0, 164.8], ["M9", 368.0, 168.8], ["M9", 368.0, 172.8], ["M9", 368.0, 176.8], ["M9", 368.0, 180.8], ["M9", 422.0, 164.8], ["M9", 422.0, 168.8], ["M9", 422.0, 172.8], ["M9", 422.0, 176.8], ["M9", 422.0, 180.8], ["M9", 416.0, 164.8], ["M9", 416.0, 168.8], ["M9", 416.0, 172.8], ["M9", 416.0, 176.8], ["M9", 416.0, 180.8], ["M9", 32.0, 208.0], ["M9", 32.0, 212.0], ["M9", 32.0, 216.0], ["M9", 32.0, 220.0], ["M9", 32.0, 224.0], ["M9", 26.0, 208.0], ["M9", 26.0, 212.0], ["M9", 26.0, 216.0], ["M9", 26.0, 220.0], ["M9", 26.0, 224.0], ["M9", 80.0, 208.0], ["M9", 80.0, 212.0], ["M9", 80.0, 216.0], ["M9", 80.0, 220.0], ["M9", 80.0, 224.0], ["M9", 74.0, 208.0], ["M9", 74.0, 212.0], ["M9", 74.0, 216.0], ["M9", 74.0, 220.0], ["M9", 74.0, 224.0], ["M9", 68.0, 208.0], ["M9", 68.0, 212.0], ["M9", 68.0, 216.0], ["M9", 68.0, 220.0], ["M9", 68.0, 224.0], ["M9", 122.0, 208.0], ["M9", 122.0, 212.0], ["M9", 122.0, 216.0], ["M9", 122.0, 220.0], ["M9", 122.0, 224.0], ["M9", 116.0, 208.0], ["M9", 116.0, 212.0], ["M9", 116.0, 216.0], ["M9", 116.0, 220.0], ["M9", 116.0, 224.0], ["M9", 110.0, 208.0], ["M9", 110.0, 212.0], ["M9", 110.0, 216.0], ["M9", 110.0, 220.0], ["M9", 110.0, 224.0], ["M9", 164.0, 208.0], ["M9", 164.0, 212.0], ["M9", 164.0, 216.0], ["M9", 164.0, 220.0], ["M9", 164.0, 224.0], ["M9", 158.0, 208.0], ["M9", 158.0, 212.0], ["M9", 158.0, 216.0], ["M9", 158.0, 220.0], ["M9", 158.0, 224.0], ["M9", 152.0, 208.0], ["M9", 152.0, 212.0], ["M9", 152.0, 216.0], ["M9", 152.0, 220.0], ["M9", 152.0, 224.0], ["M9", 206.0, 208.0], ["M9", 206.0, 212.0], ["M9", 206.0, 216.0], ["M9", 206.0, 220.0], ["M9", 206.0, 224.0], ["M9", 200.0, 208.0], ["M9", 200.0, 212.0], ["M9", 200.0, 216.0], ["M9", 200.0, 220.0], ["M9", 200.0, 224.0], ["M9", 248.0, 208.0], ["M9", 248.0, 212.0], ["M9", 248.0, 216.0], ["M9", 248.0, 220.0], ["M9", 248.0, 224.0], ["M9", 242.0, 208.0], ["M9", 242.0, 212.0], ["M9", 242.0, 216.0], ["M9", 242.0, 220.0], ["M9", 242.0, 224.0], ["M9", 296.0, 208.0], ["M9", 296.0, 212.0], ["M9", 296.0, 216.0], ["M9", 296.0, 220.0], ["M9", 296.0, 224.0], ["M9", 290.0, 208.0], ["M9", 290.0, 212.0], ["M9", 290.0, 216.0], ["M9", 290.0, 220.0], ["M9", 290.0, 224.0], ["M9", 284.0, 208.0], ["M9", 284.0, 212.0], ["M9", 284.0, 216.0], ["M9", 284.0, 220.0], ["M9", 284.0, 224.0], ["M9", 338.0, 208.0], ["M9", 338.0, 212.0], ["M9", 338.0, 216.0], ["M9", 338.0, 220.0], ["M9", 338.0, 224.0], ["M9", 332.0, 208.0], ["M9", 332.0, 212.0], ["M9", 332.0, 216.0], ["M9", 332.0, 220.0], ["M9", 332.0, 224.0], ["M9", 326.0, 208.0], ["M9", 326.0, 212.0], ["M9", 326.0, 216.0], ["M9", 326.0, 220.0], ["M9", 326.0, 224.0], ["M9", 380.0, 208.0], ["M9", 380.0, 212.0], ["M9", 380.0, 216.0], ["M9", 380.0, 220.0], ["M9", 380.0, 224.0], ["M9", 374.0, 208.0], ["M9", 374.0, 212.0], ["M9", 374.0, 216.0], ["M9", 374.0, 220.0], ["M9", 374.0, 224.0], ["M9", 368.0, 208.0], ["M9", 368.0, 212.0], ["M9", 368.0, 216.0], ["M9", 368.0, 220.0], ["M9", 368.0, 224.0], ["M9", 422.0, 208.0], ["M9", 422.0, 212.0], ["M9", 422.0, 216.0], ["M9", 422.0, 220.0], ["M9", 422.0, 224.0], ["M9", 416.0, 208.0], ["M9", 416.0, 212.0], ["M9", 416.0, 216.0], ["M9", 416.0, 220.0], ["M9", 416.0, 224.0], ["M9", 32.0, 251.2], ["M9", 32.0, 255.2], ["M9", 32.0, 259.2], ["M9", 32.0, 263.2], ["M9", 32.0, 267.2], ["M9", 26.0, 251.2], ["M9", 26.0, 255.2], ["M9", 26.0, 259.2], ["M9", 26.0, 263.2], ["M9", 26.0, 267.2], ["M9", 80.0, 251.2], ["M9", 80.0, 255.2], ["M9", 80.0, 259.2], ["M9", 80.0, 263.2], ["M9", 80.0, 267.2], ["M9", 74.0, 251.2], ["M9", 74.0, 255.2], ["M9", 74.0, 259.2], ["M9", 74.0, 263.2], ["M9", 74.0, 267.2], ["M9", 68.0, 251.2], ["M9", 68.0, 255.2], ["M9", 68.0, 259.2], ["M9", 68.0, 263.2], ["M9", 68.0, 267.2], ["M9", 122.0, 251.2], ["M9", 122.0, 255.2], ["M9", 122.0, 259.2], ["M9", 122.0, 263.2], ["M9", 122.0, 267.2], ["M9", 116.0, 251.2], ["M9", 116.0, 255.2], ["M9", 116.0, 259.2], ["M9", 116.0, 263.2], ["M9", 116.0, 267.2], ["M9", 110.0, 251.2], ["M9", 110.0, 255.2], ["M9", 110.0, 259.2], ["M9", 110.0, 263.2], ["M9", 110.0, 267.2], ["M9", 164.0, 251.2], ["M9", 164.0, 255.2], ["M9", 164.0, 259.2], ["M9", 164.0, 263.2], ["M9", 164.0, 267.2], ["M9", 158.0, 251.2], ["M9", 158.0, 255.2], ["M9", 158.0, 259.2], ["M9", 158.0, 263.2], ["M9", 158.0, 267.2], ["M9", 152.0, 251.2], ["M9", 152.0, 255.2], ["M9", 152.0, 259.2], ["M9", 152.0, 263.2], ["M9", 152.0, 267.2], ["M9", 206.0, 251.2], ["M9", 206.0, 255.2], ["M9", 206.0, 259.2], ["M9", 206.0, 263.2], ["M9", 206.0, 267.2], ["M9", 200.0, 251.2], ["M9", 200.0, 255.2], ["M9", 200.0, 259.2], ["M9", 200.0, 263.2], ["M9", 200.0, 267.2], ["M9", 248.0, 251.2], ["M9", 248.0, 255.2], ["M9", 248.0, 259.2], ["M9", 248.0, 263.2], ["M9", 248.0, 267.2], ["M9", 242.0, 251.2], ["M9", 242.0, 255.2], ["M9", 242.0, 259.2], ["M9", 242.0, 263.2], ["M9", 242.0, 267.2], ["M9", 296.0, 251.2], ["M9", 296.0, 255.2], ["M9", 296.0, 259.2], ["M9", 296.0, 263.2], ["M9", 296.0, 267.2], ["M9", 290.0, 251.2], ["M9", 290.0, 255.2], ["M9", 290.0, 259.2], ["M9", 290.0, 263.2], ["M9", 290.0, 267.2], ["M9", 284.0, 251.2], ["M9", 284.0, 255.2], ["M9", 284.0, 259.2], ["M9", 284.0, 263.2], ["M9", 284.0, 267.2], ["M9", 338.0, 251.2], ["M9", 338.0, 255.2], ["M9", 338.0, 259.2], ["M9", 338.0, 263.2], ["M9", 338.0, 267.2], ["M9", 332.0, 251.2], ["M9", 332.0, 255.2], ["M9", 332.0, 259.2], ["M9", 332.0, 263.2], ["M9", 332.0, 267.2], ["M9", 326.0, 251.2], ["M9", 326.0, 255.2], ["M9", 326.0, 259.2], ["M9", 326.0, 263.2], ["M9", 326.0, 267.2], ["M9", 380.0, 251.2], ["M9", 380.0, 255.2], ["M9", 380.0, 259.2], ["M9", 380.0, 263.2], ["M9", 380.0, 267.2], ["M9", 374.0, 251.2], ["M9", 374.0, 255.2], ["M9", 374.0, 259.2], ["M9", 374.0, 263.2], ["M9", 374.0, 267.2], ["M9", 368.0, 251.2], ["M9", 368.0, 255.2], ["M9", 368.0, 259.2], ["M9", 368.0, 263.2], ["M9", 368.0, 267.2], ["M9", 422.0, 251.2], ["M9", 422.0, 255.2], ["M9", 422.0, 259.2], ["M9", 422.0, 263.2], ["M9", 422.0, 267.2], ["M9", 416.0, 251.2], ["M9", 416.0, 255.2], ["M9", 416.0, 259.2], ["M9", 416.0, 263.2], ["M9", 416.0, 267.2], ["M9", 32.0, 294.4], ["M9", 32.0, 298.4], ["M9", 32.0, 302.4], ["M9", 32.0, 306.4], ["M9", 32.0, 310.4], ["M9", 26.0, 294.4], ["M9", 26.0, 298.4], ["M9", 26.0, 302.4], ["M9", 26.0, 306.4], ["M9", 26.0, 310.4], ["M9", 80.0, 294.4], ["M9", 80.0, 298.4], ["M9", 80.0, 302.4], ["M9", 80.0, 306.4], ["M9", 80.0, 310.4], ["M9", 74.0, 294.4], ["M9", 74.0, 298.4], ["M9", 74.0, 302.4], ["M9", 74.0, 306.4], ["M9", 74.0, 310.4], ["M9", 68.0, 294.4], ["M9", 68.0, 298.4], ["M9", 68.0, 302.4], ["M9", 68.0, 306.4], ["M9", 68.0, 310.4], ["M9", 122.0, 294.4], ["M9", 122.0, 298.4], ["M9", 122.0, 302.4], ["M9", 122.0, 306.4], ["M9", 122.0, 310.4], ["M9", 116.0, 294.4], ["M9", 116.0, 298.4], ["M9", 116.0, 302.4], ["M9", 116.0, 306.4], ["M9", 116.0, 310.4], ["M9", 110.0, 294.4], ["M9", 110.0, 298.4], ["M9", 110.0, 302.4], ["M9", 110.0, 306.4], ["M9", 110.0, 310.4], ["M9", 164.0, 294.4], ["M9", 164.0, 298.4], ["M9", 164.0, 302.4], ["M9", 164.0, 306.4], ["M9", 164.0, 310.4], ["M9", 158.0, 294.4], ["M9", 158.0, 298.4], ["M9", 158.0, 302.4], ["M9", 158.0, 306.4], ["M9", 158.0, 310.4], ["M9", 152.0, 294.4], ["M9", 152.0, 298.4], ["M9", 152.0, 302.4], ["M9", 152.0, 306.4], ["M9", 152.0, 310.4], ["M9", 206.0, 294.4], ["M9", 206.0, 298.4], ["M9", 206.0, 302.4], ["M9", 206.0, 306.4], ["M9", 206.0, 310.4], ["M9", 200.0, 294.4], ["M9", 200.0, 298.4], ["M9", 200.0, 302.4], ["M9", 200.0, 306.4], ["M9", 200.0, 310.4], ["M9", 248.0, 294.4], ["M9", 248.0, 298.4], ["M9", 248.0, 302.4], ["M9", 248.0, 306.4], ["M9", 248.0, 310.4], ["M9", 242.0, 294.4], ["M9", 242.0, 298.4], ["M9", 242.0, 302.4], ["M9", 242.0, 306.4], ["M9", 242.0, 310.4], ["M9", 296.0, 294.4], ["M9", 296.0, 298.4], ["M9", 296.0, 302.4], ["M9", 296.0, 306.4], ["M9", 296.0, 310.4], ["M9", 290.0, 294.4], ["M9", 290.0, 298.4], ["M9", 290.0, 302.4], ["M9", 290.0, 306.4], ["M9", 290.0, 310.4], ["M9", 284.0, 294.4], ["M9", 284.0, 298.4], ["M9", 284.0, 302.4], ["M9", 284.0, 306.4], ["M9", 284.0, 310.4], ["M9", 338.0, 294.4], ["M9", 338.0, 298.4], ["M9", 338.0, 302.4], ["M9", 338.0, 306.4], ["M9", 338.0, 310.4], ["M9", 332.0, 294.4], ["M9", 332.0, 298.4], ["M9", 332.0, 302.4], ["M9", 332.0, 306.4], ["M9", 332.0, 310.4], ["M9", 326.0, 294.4], ["M9", 326.0, 298.4], ["M9", 326.0, 302.4], ["M9", 326.0, 306.4], ["M9", 326.0, 310.4], ["M9", 380.0, 294.4], ["M9", 380.0, 298.4], ["M9", 380.0, 302.4], ["M9", 380.0, 306.4], ["M9", 380.0, 310.4], ["M9", 374.0, 294.4], ["M9", 374.0, 298.4], ["M9", 374.0, 302.4], ["M9", 374.0, 306.4], ["M9", 374.0, 310.4], ["M9", 368.0, 294.4], ["M9", 368.0, 298.4], ["M9", 368.0, 302.4], ["M9", 368.0, 306.4], ["M9", 368.0, 310.4], ["M9", 422.0, 294.4], ["M9", 422.0, 298.4], ["M9", 422.0, 302.4], ["M9", 422.0, 306.4], ["M9", 422.0, 310.4], ["M9", 416.0, 294.4], ["M9", 416.0, 298.4], ["M9", 416.0, 302.4], ["M9", 416.0, 306.4], ["M9", 416.0, 310.4]]
