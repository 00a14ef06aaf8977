# LMF slice sign-off limits, 900 MHz grade after ECO 1
# The limits of the 900 MHz grade apply unchanged.
include = "signoff/lmf_900.limits.toml"
