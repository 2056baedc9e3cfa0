route-10: sign-off of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record`` at commit f928e85, in the clone and build folder of route-09, at 8 threads. Commit f928e85 differs from route-09's a39ffba only in the hand-off constraints (written for each mode and corner), their check and the ``views`` recipe, so every flow stage kept route-09's database, whose inputs were unchanged by content. The own checks, the hand-off views with their checks, the pin orders and the whole ``signoff run signoff/rics.toml`` ran again (@@TIMES@@). The database is route-09's, and its figures and picture are in runs/route-09.rst.

Own scripts
-----------

Lines from the run's log::

@@OWN@@

Sign-off
--------

``signoff run signoff/rics.toml -D flow=build/flow -j 8 --out build/signoff/rics --record``, as ``make signoff`` calls it::

@@SIGNOFF@@
