# The core of the first estimate (7,500 um2 of cells), too small for the synthesized cells
export CORE_AREA = 2.16 2.16 304.56 153.36
