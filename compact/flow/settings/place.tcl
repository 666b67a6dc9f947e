# Placement settings of the compact-outline derivative
# Revision A's settings, amended where the derivative's plan differs (see Output
# coordinate generator specification, section Derivative: compact outline).

source base/flow/settings/place.tcl

# Global placement
# The target density stands above the standard-cell density outside the macros
# that the derivative reaches after placement (about 54%).
set place_density 0.60
