# ------------------------------------------------------------------------------
# def_line_dropped.sed
# Release record without the base slice's DEF sum
# ------------------------------------------------------------------------------

/^ *[0-9a-f]\{64\}  build\/1ghz\/pfe_slice\/final\.def$/d
