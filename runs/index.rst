Runs
====

Every run that decided something, in order. Slack is at the slow corner for
setup and the worst corner for hold, with 5% derates and the specification's
uncertainties. Before routing it rests on placement or global-route
estimates, after routing on sign-off's extraction. Area is the standard-cell
area without the SRAMs (0.753 mm2). The SRAM Liberty views are the kit's
slow, typical and fast ones.

====== ============ ===================== ========= ========= ========= ======== ======== ==========================
Run    Commit       Stage reached         WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC      Cell area (um2)
====== ============ ===================== ========= ========= ========= ======== ======== ==========================
r01    f368b31      placement, 4 LANES    -4.59     -146      not run   not run  not run  631,852 at 24 lanes
r02    b0af614      placement             +0.23     0         not run   not run  not run  746,490
r03    0eed4fe      GDS, full sign-off    +0.189    0         -0.091    0        0        844,248
r04    1107be3      GDS, full sign-off    +0.048    0         +0.020    0        0        846,169
r05    a1f2348      GDS, full sign-off    +0.457    0         +0.009    0        failed   799,107
r06    712d38b      GDS, full sign-off    +0.695    0         -0.069    0        0        801,384
r07    0c6641b      GDS, full sign-off    +0.399    0         -0.035    0        0        808,054
r08    972f648      GDS, full sign-off    +0.527    0         +0.094    0        0        811,411
r09    dba0fe8      GDS, full sign-off    +0.526    0         +0.086    0        0        813,299
r10    dba0fe8      release, clean clone  +0.526    0         +0.086    0        0        813,299
r11    6b3dd7f      GDS, sign-off 1 fail  +0.460    0         +0.081    0        0        810,190
r12    4ffc436      release, clean clone  +0.460    0         +0.079    0        0        810,395
r13    b2524b0      ECO on a rebuild, GDS +0.260    0         +0.057    0        0        820,653
r14    2a7cbe2      ECO trial, GDS        +0.256    0         +0.057    0        0        not run; ECO's own slack
r15    a2ce80c      release, clean clone  +0.256    0         +0.057    0        0        820,657
r16    a2ce80c      power breakdown       --        --        --        --       --       --
r17    2f3f78b      GDS, sign-off 3 fail  +0.441    0         +0.077    0        0        794,130
r18    07948db      GDS, sign-off 1 fail  +0.396    0         +0.058    0        0        record run
r19    65d4608      ECO on r18, record    +0.388    0         +0.059    0        0        796,077
r20    9292a34      release, stopped      --        --        --        --       --       stopped in routing
r21    c545f2e      GDS, record 1 fail    +0.424    0         +0.070    0        0        803,291
r22    e23b02d      release, clean clone  +0.424    0         +0.070    0        0        803,291
r23    48a6852      GDS, sign-off         +0.393    0         +0.082    0        0        818,782, spares in
r24    ccf01e7      GDS, record           +0.395    0         +0.071    0        0        818,772
r25    c8b94f8      release, clean clone  +0.395    0         +0.071    0        0        818,772
r26    a872384      RTL search timing     --        --        --        --       --       --
r27    a872384      GDS, not timed        not run   not run   not run   not run  not run  databases equal to r25's
r28    ae51798      RTL search timing     --        --        --        --       --       --
====== ============ ===================== ========= ========= ========= ======== ======== ==========================

Records: ``r01-lanes.rst`` (lane count from the placed count),
``r02-placement.rst`` (RTL timing fixes and scan at placement),
``r03-first-pass.rst`` (first pass to GDS and sign-off), ``r04-second-pass.rst``
(second pass, gate-level and equivalence clean), ``r05-trunk.rst`` (first
pass with the planned clock trunk), ``r06-fixes.rst`` (the trunk's fixes and the
clock ECO), ``r07-rtl-fix.rst`` (realigner fix, every clock target met) and
``r08-closure.rst`` (the outline at its goal, repair on extracted corners,
first ``SIGNOFF PASS``) and ``r09-antenna.rst`` (antenna diodes at the SRAM
inputs) and ``r10-release.rst`` (release 1.0 from a clean checkout),
``r11-engines.rst`` (the flow's timing against sign-off's, and the fixes
for the release 1.0 review) and ``r12-release.rst`` (release 1.1 from a
clean checkout) and ``r13-eco.rst`` (the ``PHOTONS`` ECO of release 1.2 on a
clean rebuild of release 1.1), ``r14-antenna.rst`` (the ECO's diodes on start
nets, a trial on the same start) and ``r15-release.rst`` (release 1.2 from a
clean checkout), ``r16-breakdown.rst`` (release 1.2's power by class, unit and
load, and the ranked measures for release 1.3) and ``r17-trial.rst`` (the
first full build of release 1.3, two clones side by side) and
``r18-trial.rst`` (the candidate with the read gate removed) and
``r19-trial.rst`` (the ECO's electrical rounds on r18's routed database, and
the stopped release attempt r20) and ``r21-trial.rst`` (a tie cell for each
SRAM input) and ``r22-release.rst`` (release 1.3 from a clean checkout, with
release 1.2 beside it) and ``r22-fill.rst`` (fill's effect on the r22
layout, measured on a filled copy of its database), ``r23-spares.rst`` (the
first build with spare groups, whose code memory branch would pass 2.7 ns
with fill) and ``r24-trial.rst`` (the clock trim in the ECO's electrical
rounds, the record run and the own checks of release 1.4) and
``r25-release.rst`` (release 1.4 from a clean checkout, with release 1.3
beside it) and ``r26-search-timing.rst`` (one search at every P and lane
count on the RTL, for the interface's clear rule and the cycle budget) and
``r27-rebuild.rst`` (release 1.4's layout built again on a new machine, equal
to r25's, for the integration notes' figures) and ``r28-pass-length.rst`` (the
pass length at every P and lane count, for the specification's rule where P is
not a multiple of four).
