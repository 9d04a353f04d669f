Sign-off of the repaired level eco7
===================================

``signoff run signoff/mmt.toml -j 10 --out build/signoff/full`` on the level
repaired in run ``eco7`` (``route10``'s flow, commit ``8f42da3``), started
from a work tree at commit ``e4b95ea``, whose pending list carries eco7's
known misses. Every check in both modes.

Started at 23:14 UTC on 2026-12-22. This record is written while the run
goes on; its verdict and the figures of each check are added below when it
ends. Where this record has no verdict, the run did not end in the session
that started it.
