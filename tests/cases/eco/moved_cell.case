# The first placed logic cell moves 3 um east.
expect: moves
move_um: 3.0 0.0
