# The block's two-by-two banks on the same outline.
set arrangement banks
