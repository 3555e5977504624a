# The next chip's slot for this block, 2,340.00 x 1,800.00 um. The core keeps the margins of
# release 1.x (32 sites west and east, 4 rows south) and ends on the last whole row.
export DIE_AREA = 0 0 2340.00 1800.00
export CORE_AREA = 15.36 15.12 2324.64 1784.16
