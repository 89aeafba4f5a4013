# OUTLINE OF EVERY LEVEL
# All sizes in um. Partition sizes and offsets are multiples of 2.16 um, the least step that keeps the
# rows (0.27 um), the sites (0.054 um) and the M4 and M5 pin tracks (0.048 um) of a partition on the
# grids of the top. The outline is derived in runs/outline.rst.

# PARTITIONS
export BANK_WIDTH = 205.2
export BANK_HEIGHT = 123.12
export XLAT_WIDTH = 49.68
export PARTITION_CORE_MARGIN = 1.08

# TOP
# Die edge to the partitions on the west, north and east; channels between partitions (at most 12 um);
# stream strip under the lower bank row
export TOP_EDGE = 4.32
export TOP_CHANNEL = 10.8
export STRIP_HEIGHT = 64.80
export XLAT_HEIGHT := $(shell echo "2 * $(BANK_HEIGHT) + $(TOP_CHANNEL)" | bc)
export TOP_WIDTH := $(shell echo "2 * $(TOP_EDGE) + 2 * $(BANK_WIDTH) + 2 * $(TOP_CHANNEL) + $(XLAT_WIDTH)" | bc)
export TOP_HEIGHT := $(shell echo "$(STRIP_HEIGHT) + 2 * $(BANK_HEIGHT) + $(TOP_CHANNEL) + $(TOP_EDGE)" | bc)
export TOP_CORE_MARGIN = 1.08

# SOUTH-EDGE PINS
# Stream pins stand on every third M5 track from PIN_START (measured from the west edge of bank0 and of
# the west column); the table in flow/pins gives their order.
export PIN_TABLE = $(FLOW_DIR)/pins/south_edge.csv
export PIN_PITCH = 0.144
export PIN_START = 6.012

# Lowest lk_ pin on the bank's east edge
export BANK_EAST_PIN_START = 8.0
