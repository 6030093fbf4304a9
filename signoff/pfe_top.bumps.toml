# ------------------------------------------------------------------------------
# pfe_top.bumps.toml
# Bump feed points, written by the top power grid script
# ------------------------------------------------------------------------------

# Copied from build/pfe_top/results/asap7/pfe_top/base/bumps.toml, which
# flow/pfe_top/pdn.tcl writes: five points on each of the three M9 straps
# of the bump's net under its pad

[power]
sources.VDD = [["M9", 17.1875, 6.100], ["M9", 17.1875, 9.300], ["M9", 17.1875, 12.500], ["M9", 17.1875, 15.700], ["M9", 17.1875, 18.900], ["M9", 23.4375, 6.100], ["M9", 23.4375, 9.300], ["M9", 23.4375, 12.500], ["M9", 23.4375, 15.700], ["M9", 23.4375, 18.900], ["M9", 29.6875, 6.100], ["M9", 29.6875, 9.300], ["M9", 29.6875, 12.500], ["M9", 29.6875, 15.700], ["M9", 29.6875, 18.900], ["M9", 17.1875, 106.100], ["M9", 17.1875, 109.300], ["M9", 17.1875, 112.500], ["M9", 17.1875, 115.700], ["M9", 17.1875, 118.900], ["M9", 23.4375, 106.100], ["M9", 23.4375, 109.300], ["M9", 23.4375, 112.500], ["M9", 23.4375, 115.700], ["M9", 23.4375, 118.900], ["M9", 29.6875, 106.100], ["M9", 29.6875, 109.300], ["M9", 29.6875, 112.500], ["M9", 29.6875, 115.700], ["M9", 29.6875, 118.900], ["M9", 67.1875, 56.100], ["M9", 67.1875, 59.300], ["M9", 67.1875, 62.500], ["M9", 67.1875, 65.700], ["M9", 67.1875, 68.900], ["M9", 73.4375, 56.100], ["M9", 73.4375, 59.300], ["M9", 73.4375, 62.500], ["M9", 73.4375, 65.700], ["M9", 73.4375, 68.900], ["M9", 79.6875, 56.100], ["M9", 79.6875, 59.300], ["M9", 79.6875, 62.500], ["M9", 79.6875, 65.700], ["M9", 79.6875, 68.900], ["M9", 67.1875, 156.100], ["M9", 67.1875, 159.300], ["M9", 67.1875, 162.500], ["M9", 67.1875, 165.700], ["M9", 67.1875, 168.900], ["M9", 73.4375, 156.100], ["M9", 73.4375, 159.300], ["M9", 73.4375, 162.500], ["M9", 73.4375, 165.700], ["M9", 73.4375, 168.900], ["M9", 79.6875, 156.100], ["M9", 79.6875, 159.300], ["M9", 79.6875, 162.500], ["M9", 79.6875, 165.700], ["M9", 79.6875, 168.900], ["M9", 117.1875, 6.100], ["M9", 117.1875, 9.300], ["M9", 117.1875, 12.500], ["M9", 117.1875, 15.700], ["M9", 117.1875, 18.900], ["M9", 123.4375, 6.100], ["M9", 123.4375, 9.300], ["M9", 123.4375, 12.500], ["M9", 123.4375, 15.700], ["M9", 123.4375, 18.900], ["M9", 129.6875, 6.100], ["M9", 129.6875, 9.300], ["M9", 129.6875, 12.500], ["M9", 129.6875, 15.700], ["M9", 129.6875, 18.900], ["M9", 117.1875, 106.100], ["M9", 117.1875, 109.300], ["M9", 117.1875, 112.500], ["M9", 117.1875, 115.700], ["M9", 117.1875, 118.900], ["M9", 123.4375, 106.100], ["M9", 123.4375, 109.300], ["M9", 123.4375, 112.500], ["M9", 123.4375, 115.700], ["M9", 123.4375, 118.900], ["M9", 129.6875, 106.100], ["M9", 129.6875, 109.300], ["M9", 129.6875, 112.500], ["M9", 129.6875, 115.700], ["M9", 129.6875, 118.900], ["M9", 167.1875, 56.100], ["M9", 167.1875, 59.300], ["M9", 167.1875, 62.500], ["M9", 167.1875, 65.700], ["M9", 167.1875, 68.900], ["M9", 173.4375, 56.100], ["M9", 173.4375, 59.300], ["M9", 173.4375, 62.500], ["M9", 173.4375, 65.700], ["M9", 173.4375, 68.900], ["M9", 179.6875, 56.100], ["M9", 179.6875, 59.300], ["M9", 179.6875, 62.500], ["M9", 179.6875, 65.700], ["M9", 179.6875, 68.900], ["M9", 167.1875, 156.100], ["M9", 167.1875, 159.300], ["M9", 167.1875, 162.500], ["M9", 167.1875, 165.700], ["M9", 167.1875, 168.900], ["M9", 173.4375, 156.100], ["M9", 173.4375, 159.300], ["M9", 173.4375, 162.500], ["M9", 173.4375, 165.700], ["M9", 173.4375, 168.900], ["M9", 179.6875, 156.100], ["M9", 179.6875, 159.300], ["M9", 179.6875, 162.500], ["M9", 179.6875, 165.700], ["M9", 179.6875, 168.900], ["M9", 217.1875, 6.100], ["M9", 217.1875, 9.300], ["M9", 217.1875, 12.500], ["M9", 217.1875, 15.700], ["M9", 217.1875, 18.900], ["M9", 223.4375, 6.100], ["M9", 223.4375, 9.300], ["M9", 223.4375, 12.500], ["M9", 223.4375, 15.700], ["M9", 223.4375, 18.900], ["M9", 229.6875, 6.100], ["M9", 229.6875, 9.300], ["M9", 229.6875, 12.500], ["M9", 229.6875, 15.700], ["M9", 229.6875, 18.900], ["M9", 217.1875, 106.100], ["M9", 217.1875, 109.300], ["M9", 217.1875, 112.500], ["M9", 217.1875, 115.700], ["M9", 217.1875, 118.900], ["M9", 223.4375, 106.100], ["M9", 223.4375, 109.300], ["M9", 223.4375, 112.500], ["M9", 223.4375, 115.700], ["M9", 223.4375, 118.900], ["M9", 229.6875, 106.100], ["M9", 229.6875, 109.300], ["M9", 229.6875, 112.500], ["M9", 229.6875, 115.700], ["M9", 229.6875, 118.900], ["M9", 267.1875, 56.100], ["M9", 267.1875, 59.300], ["M9", 267.1875, 62.500], ["M9", 267.1875, 65.700], ["M9", 267.1875, 68.900], ["M9", 273.4375, 56.100], ["M9", 273.4375, 59.300], ["M9", 273.4375, 62.500], ["M9", 273.4375, 65.700], ["M9", 273.4375, 68.900], ["M9", 279.6875, 56.100], ["M9", 279.6875, 59.300], ["M9", 279.6875, 62.500], ["M9", 279.6875, 65.700], ["M9", 279.6875, 68.900], ["M9", 267.1875, 156.100], ["M9", 267.1875, 159.300], ["M9", 267.1875, 162.500], ["M9", 267.1875, 165.700], ["M9", 267.1875, 168.900], ["M9", 273.4375, 156.100], ["M9", 273.4375, 159.300], ["M9", 273.4375, 162.500], ["M9", 273.4375, 165.700], ["M9", 273.4375, 168.900], ["M9", 279.6875, 156.100], ["M9", 279.6875, 159.300], ["M9", 279.6875, 162.500], ["M9", 279.6875, 165.700], ["M9", 279.6875, 168.900]]
sources.VSS = [["M9", 20.3125, 56.100], ["M9", 20.3125, 59.300], ["M9", 20.3125, 62.500], ["M9", 20.3125, 65.700], ["M9", 20.3125, 68.900], ["M9", 26.5625, 56.100], ["M9", 26.5625, 59.300], ["M9", 26.5625, 62.500], ["M9", 26.5625, 65.700], ["M9", 26.5625, 68.900], ["M9", 32.8125, 56.100], ["M9", 32.8125, 59.300], ["M9", 32.8125, 62.500], ["M9", 32.8125, 65.700], ["M9", 32.8125, 68.900], ["M9", 20.3125, 156.100], ["M9", 20.3125, 159.300], ["M9", 20.3125, 162.500], ["M9", 20.3125, 165.700], ["M9", 20.3125, 168.900], ["M9", 26.5625, 156.100], ["M9", 26.5625, 159.300], ["M9", 26.5625, 162.500], ["M9", 26.5625, 165.700], ["M9", 26.5625, 168.900], ["M9", 32.8125, 156.100], ["M9", 32.8125, 159.300], ["M9", 32.8125, 162.500], ["M9", 32.8125, 165.700], ["M9", 32.8125, 168.900], ["M9", 70.3125, 6.100], ["M9", 70.3125, 9.300], ["M9", 70.3125, 12.500], ["M9", 70.3125, 15.700], ["M9", 70.3125, 18.900], ["M9", 76.5625, 6.100], ["M9", 76.5625, 9.300], ["M9", 76.5625, 12.500], ["M9", 76.5625, 15.700], ["M9", 76.5625, 18.900], ["M9", 82.8125, 6.100], ["M9", 82.8125, 9.300], ["M9", 82.8125, 12.500], ["M9", 82.8125, 15.700], ["M9", 82.8125, 18.900], ["M9", 70.3125, 106.100], ["M9", 70.3125, 109.300], ["M9", 70.3125, 112.500], ["M9", 70.3125, 115.700], ["M9", 70.3125, 118.900], ["M9", 76.5625, 106.100], ["M9", 76.5625, 109.300], ["M9", 76.5625, 112.500], ["M9", 76.5625, 115.700], ["M9", 76.5625, 118.900], ["M9", 82.8125, 106.100], ["M9", 82.8125, 109.300], ["M9", 82.8125, 112.500], ["M9", 82.8125, 115.700], ["M9", 82.8125, 118.900], ["M9", 120.3125, 56.100], ["M9", 120.3125, 59.300], ["M9", 120.3125, 62.500], ["M9", 120.3125, 65.700], ["M9", 120.3125, 68.900], ["M9", 126.5625, 56.100], ["M9", 126.5625, 59.300], ["M9", 126.5625, 62.500], ["M9", 126.5625, 65.700], ["M9", 126.5625, 68.900], ["M9", 132.8125, 56.100], ["M9", 132.8125, 59.300], ["M9", 132.8125, 62.500], ["M9", 132.8125, 65.700], ["M9", 132.8125, 68.900], ["M9", 120.3125, 156.100], ["M9", 120.3125, 159.300], ["M9", 120.3125, 162.500], ["M9", 120.3125, 165.700], ["M9", 120.3125, 168.900], ["M9", 126.5625, 156.100], ["M9", 126.5625, 159.300], ["M9", 126.5625, 162.500], ["M9", 126.5625, 165.700], ["M9", 126.5625, 168.900], ["M9", 132.8125, 156.100], ["M9", 132.8125, 159.300], ["M9", 132.8125, 162.500], ["M9", 132.8125, 165.700], ["M9", 132.8125, 168.900], ["M9", 170.3125, 6.100], ["M9", 170.3125, 9.300], ["M9", 170.3125, 12.500], ["M9", 170.3125, 15.700], ["M9", 170.3125, 18.900], ["M9", 176.5625, 6.100], ["M9", 176.5625, 9.300], ["M9", 176.5625, 12.500], ["M9", 176.5625, 15.700], ["M9", 176.5625, 18.900], ["M9", 182.8125, 6.100], ["M9", 182.8125, 9.300], ["M9", 182.8125, 12.500], ["M9", 182.8125, 15.700], ["M9", 182.8125, 18.900], ["M9", 170.3125, 106.100], ["M9", 170.3125, 109.300], ["M9", 170.3125, 112.500], ["M9", 170.3125, 115.700], ["M9", 170.3125, 118.900], ["M9", 176.5625, 106.100], ["M9", 176.5625, 109.300], ["M9", 176.5625, 112.500], ["M9", 176.5625, 115.700], ["M9", 176.5625, 118.900], ["M9", 182.8125, 106.100], ["M9", 182.8125, 109.300], ["M9", 182.8125, 112.500], ["M9", 182.8125, 115.700], ["M9", 182.8125, 118.900], ["M9", 220.3125, 56.100], ["M9", 220.3125, 59.300], ["M9", 220.3125, 62.500], ["M9", 220.3125, 65.700], ["M9", 220.3125, 68.900], ["M9", 226.5625, 56.100], ["M9", 226.5625, 59.300], ["M9", 226.5625, 62.500], ["M9", 226.5625, 65.700], ["M9", 226.5625, 68.900], ["M9", 232.8125, 56.100], ["M9", 232.8125, 59.300], ["M9", 232.8125, 62.500], ["M9", 232.8125, 65.700], ["M9", 232.8125, 68.900], ["M9", 220.3125, 156.100], ["M9", 220.3125, 159.300], ["M9", 220.3125, 162.500], ["M9", 220.3125, 165.700], ["M9", 220.3125, 168.900], ["M9", 226.5625, 156.100], ["M9", 226.5625, 159.300], ["M9", 226.5625, 162.500], ["M9", 226.5625, 165.700], ["M9", 226.5625, 168.900], ["M9", 232.8125, 156.100], ["M9", 232.8125, 159.300], ["M9", 232.8125, 162.500], ["M9", 232.8125, 165.700], ["M9", 232.8125, 168.900], ["M9", 270.3125, 6.100], ["M9", 270.3125, 9.300], ["M9", 270.3125, 12.500], ["M9", 270.3125, 15.700], ["M9", 270.3125, 18.900], ["M9", 276.5625, 6.100], ["M9", 276.5625, 9.300], ["M9", 276.5625, 12.500], ["M9", 276.5625, 15.700], ["M9", 276.5625, 18.900], ["M9", 282.8125, 6.100], ["M9", 282.8125, 9.300], ["M9", 282.8125, 12.500], ["M9", 282.8125, 15.700], ["M9", 282.8125, 18.900], ["M9", 270.3125, 106.100], ["M9", 270.3125, 109.300], ["M9", 270.3125, 112.500], ["M9", 270.3125, 115.700], ["M9", 270.3125, 118.900], ["M9", 276.5625, 106.100], ["M9", 276.5625, 109.300], ["M9", 276.5625, 112.500], ["M9", 276.5625, 115.700], ["M9", 276.5625, 118.900], ["M9", 282.8125, 106.100], ["M9", 282.8125, 109.300], ["M9", 282.8125, 112.500], ["M9", 282.8125, 115.700], ["M9", 282.8125, 118.900]]
