# Place and route settings of the chip that only laypnr reads

# Repair buffers nets against crosstalk by default, which no limit asks
# for and which overflowed the routing of a top level.
export PNR_AIM_PARTS = -noise_cures 0
