# outlines fixed at RTL freeze, in um, one for each variant; doc/spec.rst gives the derivations
import os

VARIANT = os.environ.get("VARIANT", "")

if VARIANT == "":
    # release 1.0: 50% starting utilization over the L
    WIDTH = 215.136
    HEIGHT = 176.040
    PLACED_UTILIZATION = (48.0, 60.0)
elif VARIANT == "compact":
    # compact derivative: 70% starting utilization over the L, taller than 1.0 so that two
    # table SRAMs stack under the notch
    WIDTH = 150.984
    HEIGHT = 192.240
    PLACED_UTILIZATION = (68.0, 80.0)
else:
    raise SystemExit(f"unknown variant '{VARIANT}'")

NOTCH_WIDTH = 71.712
NOTCH_HEIGHT = 88.020
CORE_MARGIN = 1.08
