# PKTZ sign-off limits, second outline, from the specification
#
# The second outline keeps every limit of the first and gives up a strip of
# 6% of the first outline's width along the east edge: 296.03 x 175.935 um.

include = "signoff/pktz.limits.toml"

[[goal]]
figure = "die_area_um2"
max = 52200
