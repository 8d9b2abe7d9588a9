path,bytes,sha256,compare,compare_sha256,run,commit
revA/molalla_pru.gds.gz,16608024,d8b45843668f578034f9470527f00c716e08a382ff0ad101b7a7d648fa0fd6c5,gds_without_dates,10ae577d79a318aae1ac496230739f2e8a2fd4c58c34ad0b2078d617d85210d8,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru.lef.gz,6031,297c75230d9e03fd0fa24e41620eb378114fa3ae0221b8d23fc979a339d3c5cd,sha256,297c75230d9e03fd0fa24e41620eb378114fa3ae0221b8d23fc979a339d3c5cd,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru.odb.gz,28582406,5896834d3ae7b75b32377f39d6f7e67973685853144593a6d943c8fb400f895e,sha256,5896834d3ae7b75b32377f39d6f7e67973685853144593a6d943c8fb400f895e,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru.spef.gz,38888933,804b2aae1c2a2489a63eca47c37058f22c03b72b81df46e3dc90638c334e8e6d,spef_without_date,9b137f69e8535569fe9aec74058a0a832d2c314d8aadd5c2a60f518dad8c1df4,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru.v.gz,1328782,27660aa24facef45f35aac549ef10f3ee4bd5cc9db716b2d14cb6dc4061222ce,sha256,27660aa24facef45f35aac549ef10f3ee4bd5cc9db716b2d14cb6dc4061222ce,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_fast.lib.gz,25878,f30d561f0ce3bb88593f678a6d6b0fc7000a220ef92b43be00712764a53ffd19,liberty_sorted,bc78e926d388d3beb9d32d6a740992b091e2628706f43575e059bc60eafa0f71,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_func_fast.sdc.gz,4549,004bb5cfe0f081ed60c6790968ae3b471a87f1395acdcd16d3496225deaa9ebf,sdc_sorted,a79fefb818064f653506a615822a60822cb6ef01f0a10c827a15e10615d841de,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_func_slow.sdc.gz,4540,27c96fbcc544ff4e76d32d5103c46e5bedc60222fec53d561a6800028e5cba48,sdc_sorted,4c056a416ab7138287e85eedd45eb9396e7bf474150ffb6419973a8a6b12f7db,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_func_typical.sdc.gz,4573,1de0331c87c9a44a5192fc9498915b400c1973e6f4eaaef5d1d96366f1a024cc,sdc_sorted,de3f0695682a68dcd730fc8a2657729cfbfc56905e7b322e6ab5eaffb7caa9d7,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_shift_fast.sdc.gz,4670,c95ae88187b4f38d854344d92f9e213a22c02348d7d7283e852386c792185f93,sdc_sorted,7810021bba7d73d49f9d44d8ab65d520bfdc6eb57317177a19ed3014df724d7a,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_shift_slow.sdc.gz,4834,93ef73cd9111e70176183290e449f0d56dccbae480cd7fab3d016150d08b176a,sdc_sorted,fbbb634dcd1cc28e315d13d3f94b6ff1d776bc53ba11d84d0d00356c71e134fd,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_shift_typical.sdc.gz,4834,77fef45387ae8c51857ee561fb723c2e4da4c72b972cd32f514f554478807ade,sdc_sorted,c18a3eed496ad6cd366399720d0dfe55591c152c58cf9050d934422a7a45393a,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_slow.lib.gz,26948,dee72690525aa33a6599053df9a92f9d65f0fa6bcfe101221a2384dc80fefa2c,liberty_sorted,3473bde70cb4efa61ffed96219b4ba9d14f1be65141baee50332f01c69a2c9a7,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revA/molalla_pru_typical.lib.gz,25957,74d62bac2223893df868ae0e6a5ab96c08f6399678f7091eecda34515f8afd40,liberty_sorted,d6b5bbd2be02b947169f994a59b94806289ef081c88adc75fcea65d0345a21a1,flow_h1/results/asap7/molalla_pru/base,c2a7bbc
revB/molalla_pru.gds.gz,16596480,ba21ce1b7149b87c5ef34d255133391950f45ebcb368f75b9d07a0cdc5e9dc81,gds_without_dates,e287932127496c954223dd07e4e2aae5e9f8ad5063a65c07a6c002d4ebd616ad,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru.lef.gz,6070,b134aba7a8d330e2ef2f0de3121aa32cdd00ad92b680c348d37d7de4be97f04c,sha256,b134aba7a8d330e2ef2f0de3121aa32cdd00ad92b680c348d37d7de4be97f04c,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru.odb.gz,29317059,513e43963ae50db6a00ef7cd2f61bf0e1b86ee12dafb0658eb6edb8f90f3fd97,sha256,513e43963ae50db6a00ef7cd2f61bf0e1b86ee12dafb0658eb6edb8f90f3fd97,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru.spef.gz,38806226,bc8de486f6a2bb3eb988393f8669515ee7b726924b71ad41892b28b36549da95,spef_without_date,06916e68afeed7f074702b16ef1879e87e8b37e330da2bcda0aae85f51d32a0d,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru.v.gz,1328782,27660aa24facef45f35aac549ef10f3ee4bd5cc9db716b2d14cb6dc4061222ce,sha256,27660aa24facef45f35aac549ef10f3ee4bd5cc9db716b2d14cb6dc4061222ce,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_fast.lib.gz,25891,acef97d44e3c5b9bdfa6b5e7917b0b2ba777accc5126528e1e01818407fbea95,liberty_sorted,f7e7ccb87e8c0be2bafb4b16e98883cd4f52eaa3ca4ff57af6a7413797ab3fde,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_func_fast.sdc.gz,4535,524a59652b824abf532d0993959759b1908d6f3c5a98820569c4c3c8062e5ddf,sdc_sorted,3ecc9add5ec4085429985cc63d92c6c66c222d776d2c071b6c474e4f84dd727b,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_func_slow.sdc.gz,4495,b8dda172aa4a3a68847b58430091347a97fc4e39acc946e5ca9554b9050fab18,sdc_sorted,3b0379613ad3f5df9bcafaf811f8dad5e491342ca992c8fbf7134e711aae259b,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_func_typical.sdc.gz,4532,cf68ab502e8257c72a54320f0ad51df81a592c8f3cdcb004be9fffdd7ed43ce1,sdc_sorted,06875c211f64c31752ec4fdcfe6b7e8c959c7ba4db1237819c7e5e546317c08e,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_shift_fast.sdc.gz,4837,f5abebfb209dbfefaf016f36e72ffe375eb948d00e9bc698012bd554d845b1b8,sdc_sorted,a72890f33da20c65a918b02c3db7f3d9aa37cb873058524bc2c79dc26015e4e6,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_shift_slow.sdc.gz,4829,894e9527a1be20fce0d791dfc788f1ae34b5bbdfdce0de49a08abe683c89dfd3,sdc_sorted,85eb41086c89fb06e770a41261ebb349dd63468c742da974bae094ca92e7a06f,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_shift_typical.sdc.gz,4861,70b9c6dcb5361e816abc50a7531e59b1d42ba48e56fc5d5ce6ab52619318e8cd,sdc_sorted,d3a65976bca67727c75799e6fe3fc910e502f155e38b02e11e089975f6161506,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_slow.lib.gz,26929,b771359c48a058a5f520dd9cc59db724a3c3b0313481af9093572319b7d315b4,liberty_sorted,cf93e4ebd26582f9057500a0174fd4c6bd356a28bdd155657043e201e32e241b,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
revB/molalla_pru_typical.lib.gz,26006,8599b3a73b7daec6e8c1fd2e7d12fd03a9628850c3201acc852bca4109095e13,liberty_sorted,8811fb6c296d548fc71726208d859d114b251eae715eba44ec83bc050c2ab18c,flow_h1/results/asap7/molalla_pru/revb,c2a7bbc
