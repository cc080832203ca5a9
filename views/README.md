# memc hand-off views

These files are generated. `make release-views` copied them from the build of commit ace941b864d73ea935a2216953bcd76ebe905f60, after `make views` had written them in `build/views`. Every whole sign-off run compares them with the views that it has just built (`[[rebuilt]]` in `signoff/memc.toml`).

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
| `memc.gds` | `3b6e81f06c7cf647ddf68e78fb5f24ff56261e4cdd0627b1dbe4795a9ff2a83b` |
| `memc.v` | `4749693e143ac682f3feae1d8e7aa39fcdc1d00416deffbaba35c8ad9d912769` |
| `memc_slow.spef` | `06d6d887774b1b25a2fba27eab9f1a38863f8f14bde61810d432a354347d82d4` |
| `memc_typ.spef` | `f653e2cd5ef6298dd3741342d8faedaba064b6c053addd5d74c3188199a21d6e` |
| `memc_fast.spef` | `31ec496dab3f286d516ed8d4276ccafd544975678e25033d5ff598c906a7c1ed` |
