# Final revision: patched sources, synthesis and layout on the base floorplan
