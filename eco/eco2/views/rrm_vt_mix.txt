# Vt mix of rrm from its final layout, written by make views
Vt mix of 6_final.odb by cell count

kind                RVT      LVT     SLVT      all
spare cells         918       42        0      960
flops              6977        0        0     6977
clock tree           49     1266        6     1321
hold buffers       2545        0        0     2545
logic             47722     2192     1986    51900
all               58211     3500     1992    63703
share             91.4%     5.5%     3.1%   100.0%
no spares         91.3%     5.5%     3.2%    62743

SLVT 3.1% of cells (at most 28%), RVT 91.4% (at least 30%), spare cells counted
