_08280_
_08365_
_15371_
_19457_
_20783_
_21813_
_22018_
net4721
net4750
