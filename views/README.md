# memc hand-off views

These files are generated. `make release-views` copied them from the build of commit 4ade4e18e8891e5e1e7bea67fe8f8a8d9145396b, after `make views` had written them in `build/views`. Every whole sign-off run compares them with the views that it has just built (`[[rebuilt]]` in `signoff/memc.toml`).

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
| `memc.gds` | `8457fc819fe08dacd264946e0e47da60d402f3f13ed9987b256926f042956e20` |
| `memc.v` | `325646b241a4ba2f12ef5587e0c76b5202b864b6ce9669e358325c5bbb9054c8` |
| `memc_slow.spef` | `b5abeb0d05666d2583ab74ef61401353b15c0fd60cef19abdd09877c20699a46` |
| `memc_typ.spef` | `c29e57504e2a18dcbdabea5e7534a726b99e8d2237052cb0c5c6c3f481dad4b2` |
| `memc_fast.spef` | `c882c6f022d171f683b4e19dc9cadcfde591436d7f37fa0864f0381610560bef` |
