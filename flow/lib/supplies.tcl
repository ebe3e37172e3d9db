# Supply connection of new cells

# Tie the supply pins of every cell added since the power grid
global_connect
