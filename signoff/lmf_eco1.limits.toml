# LMF slice sign-off limits, 800 MHz grade after ECO 1
# The limits of the 800 MHz grade apply unchanged.
include = "signoff/lmf.limits.toml"
