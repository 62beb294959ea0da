# Removes the Metal3 routing blockage over the keep-out
/^ *- LAYER Metal3 RECT /d
