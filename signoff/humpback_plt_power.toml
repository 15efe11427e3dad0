# Feed points of the supplies, written by flow/pdn.tcl from the power grid

[power.sources]
VDD = [
    ["M7", 17.140, 20.000],
    ["M7", 57.140, 20.000],
    ["M7", 97.140, 20.000],
    ["M7", 137.140, 20.000],
    ["M7", 177.140, 20.000],
    ["M7", 217.140, 20.000],
    ["M7", 257.140, 20.000],
    ["M7", 297.140, 20.000],
    ["M7", 337.140, 20.000],
    ["M7", 17.140, 60.000],
    ["M7", 57.140, 60.000],
    ["M7", 97.140, 60.000],
    ["M7", 137.140, 60.000],
    ["M7", 177.140, 60.000],
    ["M7", 217.140, 60.000],
    ["M7", 257.140, 60.000],
    ["M7", 297.140, 60.000],
    ["M7", 337.140, 60.000],
    ["M7", 17.140, 100.000],
    ["M7", 57.140, 100.000],
    ["M7", 97.140, 100.000],
    ["M7", 137.140, 100.000],
    ["M7", 177.140, 100.000],
    ["M7", 217.140, 100.000],
    ["M7", 257.140, 100.000],
    ["M7", 297.140, 100.000],
    ["M7", 337.140, 100.000],
    ["M7", 17.140, 140.000],
    ["M7", 57.140, 140.000],
    ["M7", 97.140, 140.000],
    ["M7", 137.140, 140.000],
    ["M7", 177.140, 140.000],
    ["M7", 17.140, 180.000],
    ["M7", 57.140, 180.000],
    ["M7", 97.140, 180.000],
    ["M7", 137.140, 180.000],
    ["M7", 177.140, 180.000],
    ["M7", 17.140, 220.000],
    ["M7", 57.140, 220.000],
    ["M7", 97.140, 220.000],
    ["M7", 137.140, 220.000],
    ["M7", 177.140, 220.000]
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
    ["M7", 172.140, 140.000],
    ["M7", 22.140, 180.000],
    ["M7", 62.140, 180.000],
    ["M7", 102.140, 180.000],
    ["M7", 142.140, 180.000],
    ["M7", 172.140, 180.000],
    ["M7", 22.140, 220.000],
    ["M7", 62.140, 220.000],
    ["M7", 102.140, 220.000],
    ["M7", 142.140, 220.000],
    ["M7", 172.140, 220.000]
]
