# Cells added since the grid was built (placement buffers, tie cells) join
# the supply nets by the grid's own connection rules.
global_connect
