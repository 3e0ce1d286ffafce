# First hold buffer renamed as no step of the flow names a cell
# expected miss: no class for patch#, 1 cell
0,/^\( *- \)hold\([0-9]\)/s//\1patch\2/
