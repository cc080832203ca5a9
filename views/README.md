# memc hand-off views

These files are generated. `make release-views` copied them from the build of commit 57a2532d58a0e270fc8e0f4a535b75e322215019, after `make views` had written them in `build/views`. Every whole sign-off run compares them with the views that it has just built (`[[rebuilt]]` in `signoff/memc.toml`).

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
| `memc.gds` | `5e945692345dac6b898eb5685084102c8a7251906c44fe77e1988261ab727da4` |
| `memc.v` | `932d95a300d81c9d270bd024f7ed69a17abd36fcbddbb24368d041be51cf3320` |
| `memc_slow.spef` | `c664b2c28221deb66c5a0848e4c9ece1b8f55305a749cb1cebf1fe11ce17467f` |
| `memc_typ.spef` | `164b5d4bf188805c9849ba20ded125caded9708c0192ebd2b9c33d482f238641` |
| `memc_fast.spef` | `9095f3d21d5de5087c6637b54ea1434c23b67d818b0480e58ed1c53f331f2b9d` |
