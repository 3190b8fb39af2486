# checks of the low-profile derivative's patch RAM wrapper and bench
