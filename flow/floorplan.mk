# die and partition outline, written by flow/scripts/die_size.py from both levels' synthesis reports
# (derived in doc/physical.rst, Floorplan)
export TOP_WIDTH = 214.650
export TOP_HEIGHT = 143.100
export TOP_CORE_AREA = 0 0 214.650 143.100
export PARTITION_WIDTH = 191.322
export PARTITION_HEIGHT = 114.480
export PARTITION_CORE_AREA = 1.08 1.08 190.242 113.400
