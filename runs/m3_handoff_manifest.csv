path,bytes,sha256,compare,compare_sha256,run,commit
revA/molalla_pru.gds.gz,16608013,22c149b0426525d7fc2451222e4cf038b6adef6ee4d69f775a16aca3e5bdea20,gds_without_dates,10ae577d79a318aae1ac496230739f2e8a2fd4c58c34ad0b2078d617d85210d8,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru.lef.gz,6031,297c75230d9e03fd0fa24e41620eb378114fa3ae0221b8d23fc979a339d3c5cd,sha256,297c75230d9e03fd0fa24e41620eb378114fa3ae0221b8d23fc979a339d3c5cd,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru.odb.gz,28582406,5896834d3ae7b75b32377f39d6f7e67973685853144593a6d943c8fb400f895e,sha256,5896834d3ae7b75b32377f39d6f7e67973685853144593a6d943c8fb400f895e,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru.spef.gz,38888934,fd7544b5701413385076e1d979ba46144b49428b760de11001a21948d1c63eb7,spef_without_date,9b137f69e8535569fe9aec74058a0a832d2c314d8aadd5c2a60f518dad8c1df4,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru.v.gz,1328782,27660aa24facef45f35aac549ef10f3ee4bd5cc9db716b2d14cb6dc4061222ce,sha256,27660aa24facef45f35aac549ef10f3ee4bd5cc9db716b2d14cb6dc4061222ce,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_fast.lib.gz,25878,f30d561f0ce3bb88593f678a6d6b0fc7000a220ef92b43be00712764a53ffd19,liberty_sorted,bc78e926d388d3beb9d32d6a740992b091e2628706f43575e059bc60eafa0f71,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_func_fast.sdc.gz,4547,d36ca84f33bbf1cc743695fb67546093cc19f40424edc34b80df18411b7bcadf,sdc_sorted,a79fefb818064f653506a615822a60822cb6ef01f0a10c827a15e10615d841de,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_func_slow.sdc.gz,4540,2e97a295d89f5caefb767dff1cf330c1ca93c8e8a04ff24414dc7564a19bcf39,sdc_sorted,4c056a416ab7138287e85eedd45eb9396e7bf474150ffb6419973a8a6b12f7db,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_func_typical.sdc.gz,4572,6a2308b3adea8e2ca2334802cedd9405ca25efd090ccade306ddefec933cc9d8,sdc_sorted,de3f0695682a68dcd730fc8a2657729cfbfc56905e7b322e6ab5eaffb7caa9d7,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_shift_fast.sdc.gz,4666,96f98e07ecdb603c6af6b697db5706655506f916f59d2445b1aefef565d59bdf,sdc_sorted,7810021bba7d73d49f9d44d8ab65d520bfdc6eb57317177a19ed3014df724d7a,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_shift_slow.sdc.gz,4833,ebe16d1fc3ce71d1dfd45ee9ad4c800ffadf77d079ba422caacc134c9690fb36,sdc_sorted,fbbb634dcd1cc28e315d13d3f94b6ff1d776bc53ba11d84d0d00356c71e134fd,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_shift_typical.sdc.gz,4833,55140d02b06c89bcfa2f2e5f973c0b246120167e36ac63097dcab3cf49273e27,sdc_sorted,c18a3eed496ad6cd366399720d0dfe55591c152c58cf9050d934422a7a45393a,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_slow.lib.gz,26948,dee72690525aa33a6599053df9a92f9d65f0fa6bcfe101221a2384dc80fefa2c,liberty_sorted,3473bde70cb4efa61ffed96219b4ba9d14f1be65141baee50332f01c69a2c9a7,flow/results/asap7/molalla_pru/base,6df5ac6
revA/molalla_pru_typical.lib.gz,25957,74d62bac2223893df868ae0e6a5ab96c08f6399678f7091eecda34515f8afd40,liberty_sorted,d6b5bbd2be02b947169f994a59b94806289ef081c88adc75fcea65d0345a21a1,flow/results/asap7/molalla_pru/base,6df5ac6
revB/molalla_pru.gds.gz,16596478,ebe4bef44c66942da05a79cf2c9ce4c46accf2e5a49e25a7901726e1cbd732a1,gds_without_dates,e287932127496c954223dd07e4e2aae5e9f8ad5063a65c07a6c002d4ebd616ad,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru.lef.gz,6070,b134aba7a8d330e2ef2f0de3121aa32cdd00ad92b680c348d37d7de4be97f04c,sha256,b134aba7a8d330e2ef2f0de3121aa32cdd00ad92b680c348d37d7de4be97f04c,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru.odb.gz,29317059,513e43963ae50db6a00ef7cd2f61bf0e1b86ee12dafb0658eb6edb8f90f3fd97,sha256,513e43963ae50db6a00ef7cd2f61bf0e1b86ee12dafb0658eb6edb8f90f3fd97,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru.spef.gz,38806226,c5e697cb5d6950539a7dbc4502dd52496be719e1ac5bcc05818c4c5a989f3a29,spef_without_date,06916e68afeed7f074702b16ef1879e87e8b37e330da2bcda0aae85f51d32a0d,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru.v.gz,1328782,27660aa24facef45f35aac549ef10f3ee4bd5cc9db716b2d14cb6dc4061222ce,sha256,27660aa24facef45f35aac549ef10f3ee4bd5cc9db716b2d14cb6dc4061222ce,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_fast.lib.gz,25891,acef97d44e3c5b9bdfa6b5e7917b0b2ba777accc5126528e1e01818407fbea95,liberty_sorted,f7e7ccb87e8c0be2bafb4b16e98883cd4f52eaa3ca4ff57af6a7413797ab3fde,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_func_fast.sdc.gz,4532,e49b2913002046b3e23c917aa742ef3fe16b62add4a170a4f220ebff0ce18e69,sdc_sorted,3ecc9add5ec4085429985cc63d92c6c66c222d776d2c071b6c474e4f84dd727b,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_func_slow.sdc.gz,4494,8867656e478b4ce5eb749dd81d436de235e6ff0666e47ecd23ef66f047ad7622,sdc_sorted,3b0379613ad3f5df9bcafaf811f8dad5e491342ca992c8fbf7134e711aae259b,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_func_typical.sdc.gz,4531,1b70c234b363af90d7c9e1db4475c08ab42b2c4c7a0187165ef0e9a0f137652b,sdc_sorted,06875c211f64c31752ec4fdcfe6b7e8c959c7ba4db1237819c7e5e546317c08e,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_shift_fast.sdc.gz,4835,12322f9e014890459c62e1ab4fdcc25265b9bd1cd3bba2794c06daa229938ade,sdc_sorted,a72890f33da20c65a918b02c3db7f3d9aa37cb873058524bc2c79dc26015e4e6,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_shift_slow.sdc.gz,4829,69a27f0ce91359e660f883d47961e97319824ac49e425bad12e66e7b4e7230a8,sdc_sorted,85eb41086c89fb06e770a41261ebb349dd63468c742da974bae094ca92e7a06f,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_shift_typical.sdc.gz,4860,50420e7c15d715694a98f53723fb3925cbe9c47a416c008fb795469cad7a441f,sdc_sorted,d3a65976bca67727c75799e6fe3fc910e502f155e38b02e11e089975f6161506,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_slow.lib.gz,26929,b771359c48a058a5f520dd9cc59db724a3c3b0313481af9093572319b7d315b4,liberty_sorted,cf93e4ebd26582f9057500a0174fd4c6bd356a28bdd155657043e201e32e241b,flow/results/asap7/molalla_pru/revb,6df5ac6
revB/molalla_pru_typical.lib.gz,26006,8599b3a73b7daec6e8c1fd2e7d12fd03a9628850c3201acc852bca4109095e13,liberty_sorted,8811fb6c296d548fc71726208d859d114b251eae715eba44ec83bc050c2ab18c,flow/results/asap7/molalla_pru/revb,6df5ac6
