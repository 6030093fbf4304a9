# ------------------------------------------------------------------------------
# pfe_top.bumps.toml
# Bump feed points, written by the top power grid script
# ------------------------------------------------------------------------------

# Copied from build/pfe_top/results/asap7/pfe_top/base/bumps.toml, which
# flow/pfe_top/pdn.tcl writes: five points on the M9 strap under each bump

[power]
sources.VDD = [["M9", 23.000, 6.100], ["M9", 23.000, 9.300], ["M9", 23.000, 12.500], ["M9", 23.000, 15.700], ["M9", 23.000, 18.900], ["M9", 23.000, 106.100], ["M9", 23.000, 109.300], ["M9", 23.000, 112.500], ["M9", 23.000, 115.700], ["M9", 23.000, 118.900], ["M9", 73.000, 56.100], ["M9", 73.000, 59.300], ["M9", 73.000, 62.500], ["M9", 73.000, 65.700], ["M9", 73.000, 68.900], ["M9", 73.000, 156.100], ["M9", 73.000, 159.300], ["M9", 73.000, 162.500], ["M9", 73.000, 165.700], ["M9", 73.000, 168.900], ["M9", 123.000, 6.100], ["M9", 123.000, 9.300], ["M9", 123.000, 12.500], ["M9", 123.000, 15.700], ["M9", 123.000, 18.900], ["M9", 123.000, 106.100], ["M9", 123.000, 109.300], ["M9", 123.000, 112.500], ["M9", 123.000, 115.700], ["M9", 123.000, 118.900], ["M9", 173.000, 56.100], ["M9", 173.000, 59.300], ["M9", 173.000, 62.500], ["M9", 173.000, 65.700], ["M9", 173.000, 68.900], ["M9", 173.000, 156.100], ["M9", 173.000, 159.300], ["M9", 173.000, 162.500], ["M9", 173.000, 165.700], ["M9", 173.000, 168.900], ["M9", 223.000, 6.100], ["M9", 223.000, 9.300], ["M9", 223.000, 12.500], ["M9", 223.000, 15.700], ["M9", 223.000, 18.900], ["M9", 223.000, 106.100], ["M9", 223.000, 109.300], ["M9", 223.000, 112.500], ["M9", 223.000, 115.700], ["M9", 223.000, 118.900], ["M9", 273.000, 56.100], ["M9", 273.000, 59.300], ["M9", 273.000, 62.500], ["M9", 273.000, 65.700], ["M9", 273.000, 68.900], ["M9", 273.000, 156.100], ["M9", 273.000, 159.300], ["M9", 273.000, 162.500], ["M9", 273.000, 165.700], ["M9", 273.000, 168.900]]
sources.VSS = [["M9", 27.000, 56.100], ["M9", 27.000, 59.300], ["M9", 27.000, 62.500], ["M9", 27.000, 65.700], ["M9", 27.000, 68.900], ["M9", 27.000, 156.100], ["M9", 27.000, 159.300], ["M9", 27.000, 162.500], ["M9", 27.000, 165.700], ["M9", 27.000, 168.900], ["M9", 77.000, 6.100], ["M9", 77.000, 9.300], ["M9", 77.000, 12.500], ["M9", 77.000, 15.700], ["M9", 77.000, 18.900], ["M9", 77.000, 106.100], ["M9", 77.000, 109.300], ["M9", 77.000, 112.500], ["M9", 77.000, 115.700], ["M9", 77.000, 118.900], ["M9", 127.000, 56.100], ["M9", 127.000, 59.300], ["M9", 127.000, 62.500], ["M9", 127.000, 65.700], ["M9", 127.000, 68.900], ["M9", 127.000, 156.100], ["M9", 127.000, 159.300], ["M9", 127.000, 162.500], ["M9", 127.000, 165.700], ["M9", 127.000, 168.900], ["M9", 177.000, 6.100], ["M9", 177.000, 9.300], ["M9", 177.000, 12.500], ["M9", 177.000, 15.700], ["M9", 177.000, 18.900], ["M9", 177.000, 106.100], ["M9", 177.000, 109.300], ["M9", 177.000, 112.500], ["M9", 177.000, 115.700], ["M9", 177.000, 118.900], ["M9", 227.000, 56.100], ["M9", 227.000, 59.300], ["M9", 227.000, 62.500], ["M9", 227.000, 65.700], ["M9", 227.000, 68.900], ["M9", 227.000, 156.100], ["M9", 227.000, 159.300], ["M9", 227.000, 162.500], ["M9", 227.000, 165.700], ["M9", 227.000, 168.900], ["M9", 277.000, 6.100], ["M9", 277.000, 9.300], ["M9", 277.000, 12.500], ["M9", 277.000, 15.700], ["M9", 277.000, 18.900], ["M9", 277.000, 106.100], ["M9", 277.000, 109.300], ["M9", 277.000, 112.500], ["M9", 277.000, 115.700], ["M9", 277.000, 118.900]]
