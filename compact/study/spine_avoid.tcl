# Nodes whose straight line to an SRAM clock root crosses a macro left out of
# the spine candidates, so that no stage needs a route around a macro.
set spine_macro_crossing avoid
