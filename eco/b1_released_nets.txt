_13836_
_20807_
