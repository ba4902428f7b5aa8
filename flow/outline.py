# outline fixed at RTL freeze, in um; doc/spec.rst gives the derivation
WIDTH = 215.136
HEIGHT = 176.040
NOTCH_WIDTH = 71.712
NOTCH_HEIGHT = 88.020
CORE_MARGIN = 1.08
