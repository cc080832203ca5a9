# memc hand-off views

These files are generated. `make release-views` copied them from the build of commit 7cfe198a3b2b6f8ec50b6830e1efce396452354b, after `make views` had written them in `build/views`. Every whole sign-off run compares them with the views that it has just built (`[[rebuilt]]` in `signoff/memc.toml`).

| file | view |
|---|---|
| `memc.lef` | abstract: outline, pins with their layers, obstructions on Metal1 to Metal5 and TopMetal1 over the whole outline |
| `memc_slow.lib` | timing model at 1.08 V, 125 C, with the slow corner's parasitics |
| `memc_typ.lib` | timing model at 1.20 V, 25 C, with the typical parasitics |
| `memc_fast.lib` | timing model at 1.32 V, -40 C, with the fast corner's parasitics |
| `memc_func.sdc` | constraints of mode `func` |
| `memc_shift.sdc` | constraints of mode `shift` |

The GDS, the scan-inserted netlist and the parasitics are not kept in the repository. `make views` builds them again from the same commit and prints these digests:

| file | SHA-256 |
|---|---|
| `memc.gds` | `26a0994936633bb31f16930acc03eb1b07be330ab010c9cd8860be3b8a65e8c1` |
| `memc.v` | `7dddd04bf76ce66b5dc96c2b2ef786747ff6328f145ae67beb34263ffec01685` |
| `memc_slow.spef` | `886d7b646fb13ddb7ae4aeb8e9036fc5be5bfe91df689bca1252a8f0b25c536e` |
| `memc_typ.spef` | `74c49bac673752c108b9d79b987089da308c072c97b52df28655b5db2abd69c8` |
| `memc_fast.spef` | `31efd1d175b9e3ef70cbd67d4d58ce4e80231ed9c9534eea7a4ca10ce35a5a90` |
