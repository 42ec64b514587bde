# Supply connections

# Connect the supply pins of cells added by the step
global_connect
