# The first pin rectangle of the abstract moves by 1 nm, as a floorplan that
# no longer kept the released pins would move it
0,/RECT /s/\(RECT *\)\([0-9]\+\)\.\([0-9]\+\)/\1\2.\31/
