# eight-lane derivative: settings that differ from the released layout's (flow/settings.mk)

# floorplan
# fixed outline, 266.17 x 205.74 um: 53% starting utilization of the derivative's first synthesis (15,070.8 um2 of
# cells after the scan swap and 12,874.4 um2 of macros), 1.3 times as wide as tall, with 1.0's margin
export CORE_SITES := 4849
export CORE_ROWS := 746

# detailed placement
export PLACE_SETUP_REPAIR := 1

# power grid
# With 1.0's offset the last VDD strap of M7 and M9 stands at the west edge of the collocated register file in the
# north-east corner, and its far side is fed over 6 um of M6 (2.50% drop on VDD, r16). 4 um more puts a VDD and a VSS
# strap of both layers over it, and leaves a pair over the west macros.
export PDN_VERTICAL_OFFSET := 6.0
