# Feed points of the supplies, written by flow/pdn.tcl from the power grid

[power.sources]
VDD = [
    ["M7", 18.140, 20.000],
    ["M7", 62.940, 20.000],
    ["M7", 101.340, 20.000],
    ["M7", 139.740, 20.000],
    ["M7", 178.140, 20.000],
    ["M7", 222.940, 20.000],
    ["M7", 261.340, 20.000],
    ["M7", 299.740, 20.000],
    ["M7", 338.140, 20.000],
    ["M7", 18.140, 60.000],
    ["M7", 62.940, 60.000],
    ["M7", 101.340, 60.000],
    ["M7", 139.740, 60.000],
    ["M7", 178.140, 60.000],
    ["M7", 222.940, 60.000],
    ["M7", 261.340, 60.000],
    ["M7", 299.740, 60.000],
    ["M7", 338.140, 60.000],
    ["M7", 18.140, 100.000],
    ["M7", 62.940, 100.000],
    ["M7", 101.340, 100.000],
    ["M7", 139.740, 100.000],
    ["M7", 178.140, 100.000],
    ["M7", 222.940, 100.000],
    ["M7", 261.340, 100.000],
    ["M7", 299.740, 100.000],
    ["M7", 338.140, 100.000],
    ["M7", 18.140, 140.000],
    ["M7", 62.940, 140.000],
    ["M7", 101.340, 140.000],
    ["M7", 139.740, 140.000],
    ["M7", 171.740, 140.000],
    ["M7", 18.140, 180.000],
    ["M7", 62.940, 180.000],
    ["M7", 101.340, 180.000],
    ["M7", 139.740, 180.000],
    ["M7", 171.740, 180.000],
    ["M7", 18.140, 220.000],
    ["M7", 62.940, 220.000],
    ["M7", 101.340, 220.000],
    ["M7", 139.740, 220.000],
    ["M7", 171.740, 220.000]
]
VSS = [
    ["M7", 21.340, 20.000],
    ["M7", 59.740, 20.000],
    ["M7", 98.140, 20.000],
    ["M7", 142.940, 20.000],
    ["M7", 181.340, 20.000],
    ["M7", 219.740, 20.000],
    ["M7", 258.140, 20.000],
    ["M7", 302.940, 20.000],
    ["M7", 341.340, 20.000],
    ["M7", 21.340, 60.000],
    ["M7", 59.740, 60.000],
    ["M7", 98.140, 60.000],
    ["M7", 142.940, 60.000],
    ["M7", 181.340, 60.000],
    ["M7", 219.740, 60.000],
    ["M7", 258.140, 60.000],
    ["M7", 302.940, 60.000],
    ["M7", 341.340, 60.000],
    ["M7", 21.340, 100.000],
    ["M7", 59.740, 100.000],
    ["M7", 98.140, 100.000],
    ["M7", 142.940, 100.000],
    ["M7", 181.340, 100.000],
    ["M7", 219.740, 100.000],
    ["M7", 258.140, 100.000],
    ["M7", 302.940, 100.000],
    ["M7", 341.340, 100.000],
    ["M7", 21.340, 140.000],
    ["M7", 59.740, 140.000],
    ["M7", 98.140, 140.000],
    ["M7", 142.940, 140.000],
    ["M7", 174.940, 140.000],
    ["M7", 21.340, 180.000],
    ["M7", 59.740, 180.000],
    ["M7", 98.140, 180.000],
    ["M7", 142.940, 180.000],
    ["M7", 174.940, 180.000],
    ["M7", 21.340, 220.000],
    ["M7", 59.740, 220.000],
    ["M7", 98.140, 220.000],
    ["M7", 142.940, 220.000],
    ["M7", 174.940, 220.000]
]
