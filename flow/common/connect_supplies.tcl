# Supply connection of added cells

# Connect buffers and resized cells by the rules the grid defined
global_connect
