# Feed points of the supplies, written by flow/pdn.tcl from the power grid

[power.sources]
VDD = [
    ["M7", 19.640, 20.000],
    ["M7", 59.640, 20.000],
    ["M7", 99.640, 20.000],
    ["M7", 139.640, 20.000],
    ["M7", 179.640, 20.000],
    ["M7", 219.640, 20.000],
    ["M7", 259.640, 20.000],
    ["M7", 299.640, 20.000],
    ["M7", 339.640, 20.000],
    ["M7", 19.640, 60.000],
    ["M7", 59.640, 60.000],
    ["M7", 99.640, 60.000],
    ["M7", 139.640, 60.000],
    ["M7", 179.640, 60.000],
    ["M7", 219.640, 60.000],
    ["M7", 259.640, 60.000],
    ["M7", 299.640, 60.000],
    ["M7", 339.640, 60.000],
    ["M7", 19.640, 100.000],
    ["M7", 59.640, 100.000],
    ["M7", 99.640, 100.000],
    ["M7", 139.640, 100.000],
    ["M7", 179.640, 100.000],
    ["M7", 219.640, 100.000],
    ["M7", 259.640, 100.000],
    ["M7", 299.640, 100.000],
    ["M7", 339.640, 100.000],
    ["M7", 19.640, 140.000],
    ["M7", 59.640, 140.000],
    ["M7", 99.640, 140.000],
    ["M7", 139.640, 140.000],
    ["M7", 174.640, 140.000],
    ["M7", 19.640, 180.000],
    ["M7", 59.640, 180.000],
    ["M7", 99.640, 180.000],
    ["M7", 139.640, 180.000],
    ["M7", 174.640, 180.000],
    ["M7", 19.640, 220.000],
    ["M7", 59.640, 220.000],
    ["M7", 99.640, 220.000],
    ["M7", 139.640, 220.000],
    ["M7", 174.640, 220.000]
]
VSS = [
    ["M7", 22.140, 20.000],
    ["M7", 62.140, 20.000],
    ["M7", 102.140, 20.000],
    ["M7", 142.140, 20.000],
    ["M7", 182.140, 20.000],
    ["M7", 222.140, 20.000],
    ["M7", 262.140, 20.000],
    ["M7", 302.140, 20.000],
    ["M7", 342.140, 20.000],
    ["M7", 22.140, 60.000],
    ["M7", 62.140, 60.000],
    ["M7", 102.140, 60.000],
    ["M7", 142.140, 60.000],
    ["M7", 182.140, 60.000],
    ["M7", 222.140, 60.000],
    ["M7", 262.140, 60.000],
    ["M7", 302.140, 60.000],
    ["M7", 342.140, 60.000],
    ["M7", 22.140, 100.000],
    ["M7", 62.140, 100.000],
    ["M7", 102.140, 100.000],
    ["M7", 142.140, 100.000],
    ["M7", 182.140, 100.000],
    ["M7", 222.140, 100.000],
    ["M7", 262.140, 100.000],
    ["M7", 302.140, 100.000],
    ["M7", 342.140, 100.000],
    ["M7", 22.140, 140.000],
    ["M7", 62.140, 140.000],
    ["M7", 102.140, 140.000],
    ["M7", 142.140, 140.000],
    ["M7", 177.140, 140.000],
    ["M7", 22.140, 180.000],
    ["M7", 62.140, 180.000],
    ["M7", 102.140, 180.000],
    ["M7", 142.140, 180.000],
    ["M7", 177.140, 180.000],
    ["M7", 22.140, 220.000],
    ["M7", 62.140, 220.000],
    ["M7", 102.140, 220.000],
    ["M7", 142.140, 220.000],
    ["M7", 177.140, 220.000]
]
