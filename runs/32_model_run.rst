Model run
=========

``make model`` ran once on 2026-12-21 from 00:38 to 00:42, in a fresh
clone of commit ``c8c213a``, with rumur 2025.02.02 from Debian and the C
compiled at -O2 with -mcx16 (no -march option). It found no error in either
Murphi model and passed every case of the reference model's self-test::

    rumur --deadlock-detection off --threads 2 --colour off mbuf_ownership.m --output ../build/model/mbuf_ownership.c
            3312484 states, 22207778 rules fired in 126s.
    rumur --deadlock-detection stuttering --threads 2 --colour off deadline_pipeline.m --output ../build/model/deadline_pipeline.c
            989400 states, 5299092 rules fired in 72s.
    python3 frgw_ref.py --self-test
    77 passed, 0 failed

    real    3m31.393s

Each model must print ``No error found`` within 300 s, or the target fails.
The model files have not changed since, and the run is not part of CI.
