# supply pins of the cells that this stage added
# the flow connects them only at its final report, so the placed database would otherwise leave them floating
global_connect
