# Supply connections of added cells

# Connect the supplies of buffers and resized cells that placement added
global_connect
