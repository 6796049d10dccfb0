# laypnr's hold repair also pads ends that already meet the margin, which put about 8,000 buffers on scan links
# of the top that met hold. -hold_missed_only repairs only the ends under the margin.
lappend hold_repair_options -hold_missed_only
