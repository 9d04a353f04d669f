# supplies
# Cells added since global placement (repair buffers) join the supply nets.
global_connect
