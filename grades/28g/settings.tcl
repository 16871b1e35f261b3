# PLACEMENT
set setup_margin 20
