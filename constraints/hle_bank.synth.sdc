# Inner-bank partition synthesis

source constraints/hle_bank.func.sdc

# Synthesis sees the SRAMs' typical read, about 57 ps faster than at SS, and
# trades the time behind it for area, which can leave the key compare under
# the floor that the layout keeps on paths from the SRAMs (273.9 ps in the
# flow's timer). Hold those paths to 530 ps from the clock, which keeps them
# above the floor after layout. This only tightens them.
set_max_delay 530 -from [get_cells -hierarchical -filter {ref_name == fakeram_256x128}]
