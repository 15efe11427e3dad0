===========
Run table
===========

Each run that decided something has its record beside this table. Timing is
at the slow corner (setup) and the fast corner (hold), with ideal clocks
before the clock tree. Overflow and DRC are blank until global routing. Cells
and area at placement exclude taps and end caps; the area of run A includes
the macros.

===  =======  =============  ========  ========  =========  ========  ===  =======  ============  ========
Run  Commit   Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells    Area (um2)    Record
===  =======  =============  ========  ========  =========  ========  ===  =======  ============  ========
A    c4a787f  synthesis                                                    185,937  37,562 (all)  R01
B    c4a787f  placement      +0.7      0.0       +10.4                     166,143  24,801        R01, R03
C    fcd297e  placement      -1.9      -8.0      +10.0                     166,123  25,117        R05
D    fcd297e  global route   -362.2    -170,148  -317.9     none                                  R08
E    e7a9f52  placement      -29.4     -84.1     +10.1                     146,873  21,796        R09, R10
F    f56fd1e  global route   -233.6    -69,206   -156.7     1,578                                 R10, R11
F    def6c73  GDS            -217.6    -43,545   -146.3     1,578     39   168,529  24,028        R11
G    f2e66e1  placement      -24.4     -101.9    +10.0                     146,105  21,395        R12
G    f2e66e1  global route   -561.9    -129,688  -191.7     3,543                                 R12
H    cf39f00  placement      -23.8     -97.4     +10.0                     145,762  21,345        R12
H    cf39f00  global route   -137.6    -76,630   -160.5     1,212                                 R12
H    7b46db2  GDS            -109.6    -63,308   -164.4     1,212     48   159,665  23,029        R12
I    d79bd1f  clock tree     -61.2               +8.9                                             R13
J    d79bd1f  global place                                                                        R13
K    e7aa823  placement      -1.3      -3.0      +10.3                     146,970  21,864        R13
L    ef9d6cc  placement      -1.3      -3.0      +10.3                     146,970  21,864        R13
L    ef9d6cc  clock tree     -53.3     -26,347   -94.8                                             R13
L    ef9d6cc  global route   -273.9    -142,759  -144.8     1,143                                 R13
M    8413a0e  placement      -1.4      -1.8      +10.1                     146,884  21,857        R15
M    543e375  clock tree     -18.9     -1,975    -23.9                                            R15
M    ece5c64  global route   -264.4    -77,503   -66.9      1,054                                 R15
M    ece5c64  GR repair      -109.7    -18,168                                                    R15
M    d07bc55  GR repair      -105.7    -19,102   -66.8      1,054                                 R16
M    b886e9a  GDS            -139.0    -13,306   -74.4      1,054     32   166,685  25,062        R16
P    fcff24c  global route   -369.5    -97,905   -81.0      933                                   R16
Q    5429ad6  GDS            -130.3    -8,340    -2.3       1,054     64   170,919  25,374        R17
R    6f21073  global route   -397.4    -168,036  -95.1      1,773                                 R17
S    05909ca  placement      -16.1     -85.5     +10.0                     151,018                 R17
S    05909ca  global route   -141.8    -49,897   -82.9      none                                  R17
T    a33ef4f  GR repair      -17.5     -597      -82.9      none                                  R18
T    ec8be01  GDS            -50.5     -1,700    +1.9       none      0    174,314  25,127        R18
U    c454657  placement      -0.3      -0.5      +10.2                     151,799  21,699        R19
U    c454657  clock tree     -43.9     -5,269    +7.6                                             R19
U    c454657  GR repair      -23.9     -1,840    -45.5      none                                  R19
U    02e2e7f  GDS            -19.5     -831      -11.6      none      0    173,179  25,230        R19
V    aa64dc3  GDS            -9.0      -173      +9.9       none      0    173,681  25,268        R20
W    8a4e852  global route   -44.4     -8,893    -28.3      none                                  R21
W    8a4e852  GDS            -16.0     -307      +9.3       none      0    174,114  25,316        R21
X    661dcae  placement      -0.2      -0.2      +10.1                     152,062  22,070        R22
X    661dcae  clock tree     -30.0     -4,032    +9.4                                             R22
X    661dcae  global route   -121.0    -10,598   -69.8      19                                    R22
X    661dcae  GDS            -17.6     -123      +10.0      19        0    175,160  25,646        R22
Y    6218149  route (ECO)    -25.9     -30       +10.0      19        16                            R23
Y    41379cb  GDS            +2.7      0.0       +7.3       19        0    175,252  25,659        R23
Y    e4ab1f6  GDS            +2.7      0.0       +7.3       19        0    175,252  25,659        R23
Y    32e25a4  sign-off       +1.1      0.0       +7.3       19        0    175,252  25,659        R24
===  =======  =============  ========  ========  =========  ========  ===  =======  ============  ========

Run A kept SLVT in synthesis (39.1%, over the 32% limit) and was not placed.
Run E is the flat-gate RTL on the stack that still had the Pad layer; its
clock-tree trials are in R10. Run F is the same netlist and placement on the
seven-metal stack without Pad, built in a fresh checkout; its row gives
global routing, which has no timing repair, and the final database after
detailed routing, whose timing is on extracted parasitics (R11). Its DRC
count is the router's.
Runs G and H rebuilt everything from an empty ``build/``, G with the chains
ordered by whole clock branches and H by branch within 20 um tiles. G's
detailed routing was stopped with 620 violations after 15 passes. H's last
row is its final database, which has no ECO, on extracted parasitics.
Run I repeated only the clock-tree stage, with leaf-level gate copies, on
run H's placement and the frozen RTL; its row is after the tree's repair.
Run J fenced the crossbar and was stopped after global placement failed to
converge. Runs K and L rebuilt everything from an empty ``build/`` with
registered gate enables. K stopped during the tree stage's hold repair when
its machine was shut down, and L repeated it from an empty ``build/`` with
the same inputs and gave the same placement. L's global-route row is before
repair, which had not finished its first iteration after three hours.
Run M rebuilt everything from an empty ``build/`` with M7 over the bank
channels, the tree stage's insertion-delay balance and the global-route
stage's repair in the installed flow's order. Its global-route row is
before repair; the row after it is the stage's setup repair on
global-route parasitics, after which the stage stopped in hold repair
(R15, section 3). The stage ran again at ``d07bc55`` without hold repair,
and the GDS row is the final database of ``make signoff FINAL_FROM=route``
at ``b886e9a``: the routed database without the ECO, whose routing failed
(R16, section 3). Run P is run M's flow with the outline held at the goal's
box and one M6 strap in four over the bank field, from the floorplan to
global routing; its global-route row is before repair (R16, section 4).
Its commit ``fcff24c`` lies on a branch that was not merged: the grid
change is the thinning of ``scripts/trials/field_straps.tcl`` with one
strap in four kept, applied after ``pdngen``, and the outline change caps
the box's half width and half height at 177.984 and 118.800 um (R16,
section 5).
Run Q is run M from its global-route database on, with the ECO in the
routing stage's process (``5429ad6``); its GDS row is the final database of
``make signoff`` at ``4e28d6e``, whose DRC count is detailed routing's
after the ECO (R17, sections 1 and 5). Runs R and S are trials from the
floorplan to global routing, in worktrees of the branches ``field-north``
and ``field-channel``, which are now merged; their global-route rows are
before repair (R17, sections 3 and 4).
Run T is the present flow through every stage and ``make signoff`` with
``--record``. Its stages up to the tree are trial S's, held by make's
content stamps; its global-route row is after the stage's repair, and its
GDS row is the routing stage's figures after the ECO (R18).
Run U rebuilt every result from an empty ``build/`` with the narrowed M7
grid and ``make signoff`` with ``--record``. Its routing stage ran at
``02e2e7f``, which added clock-net repeaters to the ECO after the
global-route stage of ``c454657`` had been built; its GDS row is the final
stage's figures (R19).
Run V is run U from its global-route database on, with the ECO in up to
three passes on extracted wires, the port-register clock step and slew
repeaters; two starts of its routing stage stopped in the ECO, and its
GDS row is the final stage's figures of the third (R20).
Run W rebuilt the stages from the power grid on (M6 pairs beside the bank
field's feed rows) with the capture-clock step in the ECO; its GDS row is
the final stage's figures, whose port budgets count from another register
than sign-off's (sign-off: setup -1.4 ps, R21).
Run Y is run X from its global-route database on, with the ECO's port
registers counted with the scan ports, capture and port clocks in every
pass, and two stages after routing: a second detailed route of the whole
design and threshold swaps. Its route row is the routing stage's own
figures after the ECO, with the violations of its last detailed route;
its GDS rows are the final stage's figures, the second with the slew step
of the threshold stage (R23, section 6).
Its sign-off row is the whole sign-off of that GDS (SIGNOFF PASS) at commit
``32e25a4``, with sign-off's own slack figures (R24).
Run D is a cut-down copy of the clock-tree stage (the tree without repair)
followed by global routing; its timing is after the tree.

The commits named for runs E and F, and in records R07 and R09 to R11
(``27d12d9`` to ``def6c73``), are not in this repository's history. Their
content was committed again as ``f955f5c`` (RTL, bench and documents; the
RTL is the frozen one of ``27d12d9``), ``530d505`` (flow stages) and
``3e4cb8a`` (records), and the builds of runs E and F are not kept.
