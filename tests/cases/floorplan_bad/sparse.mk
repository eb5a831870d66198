# Flow settings with a placement density below what the final cells need

include flow/config.mk
export PLACE_DENSITY = 0.30
