# Outline one grid step lower than the frozen one
set outline_height 146.34
