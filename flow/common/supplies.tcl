# Supply connection

# Connect the supply pins of cells that this step added
global_connect
