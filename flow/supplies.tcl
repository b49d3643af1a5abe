# Supply connections of new cells

# Join the buffers and resized cells that placement added to VDD and VSS,
# since the global connections were applied only when the grid was built.
global_connect
