Runs
====

Each row is one run of the layout flow or of sign-off. Slacks are in ns at the slow corner for setup and the worse
of both corners for hold, from the flow's own timing unless the row names sign-off. Area is the standard-cell
area without fill cells. Overflow counts global-route tracks over the physical capacity, with the tracks over the
capacity that the flow reserves in brackets. DRC counts the router's violations, and on a sign-off row the
markers of the kit's deck that sign-off counts.

====================  =====================  ======  ======  ======  ========  ======  ==========  ==========================
Run                   Stage reached          WNS     TNS     Hold    Overflow  DRC     Area (um2)  Record
====================  =====================  ======  ======  ======  ========  ======  ==========  ==========================
make gds, two lanes   clock tree             -3.227  n/a     +0.100  n/a       n/a     1,194,073   scan_cross paths only
make gds, two lanes   global route           -2.92   -5.74   n/a     0 (83)    n/a     1,225,796   scan_cross paths only
make gds, two lanes   chip GDS               -2.98   -5.62   +0.06   0 (83)    0       1,225,818   ``02-first-signoff.rst``
make gds, two lanes   sign-off, FAIL         -2.876  -5.731  +0.042  0 (83)    39      1,225,818   ``02-first-signoff.rst``
make gds, two lanes   clock tree             -5.729  n/a     +0.100  n/a       n/a     n/a         ``03-fill-and-timing.rst``
make gds, two lanes   global route           -5.348  -21.46  n/a     0 (219)   n/a     n/a         ``03-fill-and-timing.rst``
make gds, two lanes   chip GDS, own fill     -5.33   -25.86  +0.071  0 (219)   0       1,226,080   ``03-fill-and-timing.rst``
make density          density deck, FAIL     n/a     n/a     n/a     n/a       2       n/a         ``03-fill-and-timing.rst``
make gds, two lanes   sign-off timing, FAIL  -5.408  -32.49  +0.043  0 (219)   n/a     1,226,080   ``03-fill-and-timing.rst``
make signoff, frozen  sign-off, FAIL         -0.064  -0.064  +0.038  0         244923  1,224,756   ``04-final-signoff.rst``
make final, frozen    sign-off timing, PASS  0.000   0.000   +0.034  0 (367)   n/a     1,215,557   ``06-timing-clock-scan.rst``
link hook, attempts   routed, own check      n/a     n/a     n/a     0         0       n/a         ``05-position-link.rst``
make signoff, fill    sign-off, FAIL         0.000   0.000   +0.034  0 (367)   0       1,215,557   ``07-whole-signoff.rst``
release 1.0, a379e40  sign-off, OPEN         0.000   0.000   +0.034  0 (367)   0       1,215,557   ``08-release.rst``
release 1.0, bars     sign-off, FAIL         0.000   0.000   +0.034  0 (367)   0       1,215,557   ``08-release.rst``
release 1.0, 60d47c9  sign-off, OPEN         0.000   0.000   +0.034  0 (367)   0       1,215,557   ``09-release-1.1.rst``
ECO of 60d47c9        sign-off, unfinished   0.000   0.000   +0.032  0         n/a     1,218,399   ``09-release-1.1.rst``
release 1.0, c7c1d96  sign-off, OPEN         0.000   0.000   +0.034  0 (367)   0       1,215,557   ``09-release-1.1.rst``
ECO of c7c1d96        sign-off, FAIL         0.000   0.000   +0.032  0         n/a     1,218,150   ``09-release-1.1.rst``
release 1.1, f251cf5  sign-off, OPEN         0.000   0.000   +0.032  0         0       1,218,150   ``09-release-1.1.rst``
release 1.2, 993c4e4  sign-off, OPEN         0.000   0.000   +0.032  0         0       1,218,150   ``10-release-1.2.rst``
release 2.0 base      sign-off timing, PASS  0.000   0.000   +0.053  0         n/a     1,214,701   ``11-release-2.0-base.rst``
tree sized for power  own checks             0.000   0.000   +0.053  0         n/a     1,205,342   ``11-release-2.0-base.rst``
release 2.0, 41ea864  sign-off, FAIL         -4.584  n/a     -0.019  0         0       1,209,200   ``12-release-2.0.rst``
release 2.0, f762493  sign-off, FAIL         0.000   0.000   +0.063  0         0       1,199,665   ``12-release-2.0.rst``
release 2.0, 6fd7073  sign-off, OPEN         0.000   0.000   +0.063  0         0       1,199,665   ``12-release-2.0.rst``
release 2.0, 0a6e084  sign-off, OPEN         0.000   0.000   +0.066  0         0       1,203,873   ``13-release-2.0-rebuild.rst``
3.0 RTL at 8.000 ns   placement              -0.034  n/a     n/a     n/a       n/a     n/a         ``14-release-3.0.rst``
3.0 build 1, 125 MHz  sign-off timing, FAIL  -0.063  -0.200  +0.078  n/a       n/a     n/a         ``14-release-3.0.rst``
3.0 build 2, 125 MHz  sign-off timing, FAIL  -0.019  -0.019  n/a     n/a       n/a     n/a         ``14-release-3.0.rst``
3.0 build 3, 125 MHz  sign-off timing, PASS  0.000   0.000   +0.090  n/a       n/a     n/a         ``14-release-3.0.rst``
3.0 build 4, 125 MHz  sign-off timing, FAIL  -0.019  -0.019  +0.092  n/a       n/a     n/a         ``14-release-3.0.rst``
release 3.0, 62d60b1  sign-off spc, OPEN     0.000   0.000   +0.047  0         0       1,220,209   ``14-release-3.0.rst``
release 3.0, 62d60b1  sign-off spc_fast,     0.000   0.000   +0.047  0         n/a     1,220,209   ``14-release-3.0.rst``
                      ended for memory,
                      rest run in parts
mended RTL, full run  sign-off timing 125,   -0.011  -0.014  +0.100  n/a       0       n/a         ``15-release-3.1.rst``
                      FAIL
ECO area price 20     sign-off timing, PASS  0.000   0.000   +0.100  n/a       0       n/a         ``15-release-3.1.rst``
held-frame ECO, dev   sign-off logic, PASS   0.000   0.000   +0.047  0         n/a     1,220,218   ``15-release-3.1.rst``
release 3.1, 44dcc08  sign-off spc, OPEN     0.000   0.000   +0.047  0         0       1,220,218   ``15-release-3.1.rst``
release 3.1, 44dcc08  sign-off spc_fast,     0.000   0.000   +0.047  0         0       1,220,218   ``15-release-3.1.rst``
                      OPEN
release 3.1, da07b07  sign-off spc, OPEN     0.000   0.000   +0.047  0         0       1,220,218   ``16-release-3.1-signoff.rst``
release 3.1, da07b07  sign-off spc_fast,     0.000   0.000   +0.047  0         0       1,220,218   ``16-release-3.1-signoff.rst``
                      OPEN
load-stop ECO, dev    ECO routed; sign-off   0.000   0.000   +0.093  0         0       1,220,300   ``17-release-3.2.rst``
                      logic, PASS
release 3.2, f7ecbef  sign-off spc, OPEN     0.000   0.000   +0.047  0         0       1,220,300   ``17-release-3.2.rst``
release 3.2, f7ecbef  sign-off spc_fast,     0.000   0.000   +0.047  0         0       1,220,300   ``17-release-3.2.rst``
                      OPEN
ring ECO, dev         own TM2.bR PASS;       n/a     n/a     n/a     n/a       n/a     1,220,300   ``18-release-3.3.rst``
                      sign-off frozen, ir
                      PASS
release 3.3, e2a9092  sign-off spc, OPEN     0.000   0.000   +0.047  0         0       1,220,300   ``18-release-3.3.rst``
release 3.3, e2a9092  sign-off spc_fast,     0.000   0.000   +0.047  0         0       1,220,300   ``18-release-3.3.rst``
                      OPEN
====================  =====================  ======  ======  ======  ========  ======  ==========  ==========================
