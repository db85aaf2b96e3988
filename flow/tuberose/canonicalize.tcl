# Top synthesis hook, run once the sources are read

# Copy parameters
# slang hands each black-box copy the generate loop's index as a parameter, which OpenSTA cannot read from a
# netlist. channel_group has no parameters, so the stray one is removed.
setparam -unset m t:channel_group
