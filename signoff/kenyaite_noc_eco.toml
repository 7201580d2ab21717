# kenyaite_noc sign-off of the late-change revision, made from the base's
# routed top by eco/kenyaite_noc.tcl
include = "signoff/kenyaite_noc.limits.toml"
design = "design.json"
# The timing audit takes two and a half to three hours a mode on the top,
# as in the base's configuration.
patience = 10

[vars]
quad_views = "build/noc_quad/views"

[files]
synth = "build/kenyaite_noc/1_synth.v"
odb = "build/kenyaite_noc/eco/6_final.odb"
gds = "build/kenyaite_noc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/kenyaite_noc.sdc", "constraints/kenyaite_noc_scan_idle.sdc"]

# The late change leaves shift mode as it is, with 3 ns at every port.
[[mode]]
name = "shift"
sdc = ["constraints/kenyaite_noc_shift.sdc"]

# Requester links, 400 ps outside the block since the late change
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The base's routed top
# The exceptions are the pins of ports 8 to 11, written out in the order of
# port_pins in flow/kenyaite_noc/setup.tcl.
[frozen]
start = "build/kenyaite_noc/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "l2_req_valid[8]", "l2_req_flit[576]", "l2_req_flit[577]", "l2_req_flit[578]", "l2_req_flit[579]", "l2_req_flit[580]", "l2_req_flit[581]", "l2_req_flit[582]",
  "l2_req_flit[583]", "l2_req_flit[584]", "l2_req_flit[585]", "l2_req_flit[586]", "l2_req_flit[587]", "l2_req_flit[588]", "l2_req_flit[589]", "l2_req_flit[590]",
  "l2_req_flit[591]", "l2_req_flit[592]", "l2_req_flit[593]", "l2_req_flit[594]", "l2_req_flit[595]", "l2_req_flit[596]", "l2_req_flit[597]", "l2_req_flit[598]",
  "l2_req_flit[599]", "l2_req_flit[600]", "l2_req_flit[601]", "l2_req_flit[602]", "l2_req_flit[603]", "l2_req_flit[604]", "l2_req_flit[605]", "l2_req_flit[606]",
  "l2_req_flit[607]", "l2_req_flit[608]", "l2_req_flit[609]", "l2_req_flit[610]", "l2_req_flit[611]", "l2_req_flit[612]", "l2_req_flit[613]", "l2_req_flit[614]",
  "l2_req_flit[615]", "l2_req_flit[616]", "l2_req_flit[617]", "l2_req_flit[618]", "l2_req_flit[619]", "l2_req_flit[620]", "l2_req_flit[621]", "l2_req_flit[622]",
  "l2_req_flit[623]", "l2_req_flit[624]", "l2_req_flit[625]", "l2_req_flit[626]", "l2_req_flit[627]", "l2_req_flit[628]", "l2_req_flit[629]", "l2_req_flit[630]",
  "l2_req_flit[631]", "l2_req_flit[632]", "l2_req_flit[633]", "l2_req_flit[634]", "l2_req_flit[635]", "l2_req_flit[636]", "l2_req_flit[637]", "l2_req_flit[638]",
  "l2_req_flit[639]", "l2_req_flit[640]", "l2_req_flit[641]", "l2_req_flit[642]", "l2_req_flit[643]", "l2_req_flit[644]", "l2_req_flit[645]", "l2_req_flit[646]",
  "l2_req_flit[647]", "l2_req_credit[8]", "l2_rsp_valid[8]", "l2_rsp_flit[1120]", "l2_rsp_flit[1121]", "l2_rsp_flit[1122]", "l2_rsp_flit[1123]", "l2_rsp_flit[1124]",
  "l2_rsp_flit[1125]", "l2_rsp_flit[1126]", "l2_rsp_flit[1127]", "l2_rsp_flit[1128]", "l2_rsp_flit[1129]", "l2_rsp_flit[1130]", "l2_rsp_flit[1131]", "l2_rsp_flit[1132]",
  "l2_rsp_flit[1133]", "l2_rsp_flit[1134]", "l2_rsp_flit[1135]", "l2_rsp_flit[1136]", "l2_rsp_flit[1137]", "l2_rsp_flit[1138]", "l2_rsp_flit[1139]", "l2_rsp_flit[1140]",
  "l2_rsp_flit[1141]", "l2_rsp_flit[1142]", "l2_rsp_flit[1143]", "l2_rsp_flit[1144]", "l2_rsp_flit[1145]", "l2_rsp_flit[1146]", "l2_rsp_flit[1147]", "l2_rsp_flit[1148]",
  "l2_rsp_flit[1149]", "l2_rsp_flit[1150]", "l2_rsp_flit[1151]", "l2_rsp_flit[1152]", "l2_rsp_flit[1153]", "l2_rsp_flit[1154]", "l2_rsp_flit[1155]", "l2_rsp_flit[1156]",
  "l2_rsp_flit[1157]", "l2_rsp_flit[1158]", "l2_rsp_flit[1159]", "l2_rsp_flit[1160]", "l2_rsp_flit[1161]", "l2_rsp_flit[1162]", "l2_rsp_flit[1163]", "l2_rsp_flit[1164]",
  "l2_rsp_flit[1165]", "l2_rsp_flit[1166]", "l2_rsp_flit[1167]", "l2_rsp_flit[1168]", "l2_rsp_flit[1169]", "l2_rsp_flit[1170]", "l2_rsp_flit[1171]", "l2_rsp_flit[1172]",
  "l2_rsp_flit[1173]", "l2_rsp_flit[1174]", "l2_rsp_flit[1175]", "l2_rsp_flit[1176]", "l2_rsp_flit[1177]", "l2_rsp_flit[1178]", "l2_rsp_flit[1179]", "l2_rsp_flit[1180]",
  "l2_rsp_flit[1181]", "l2_rsp_flit[1182]", "l2_rsp_flit[1183]", "l2_rsp_flit[1184]", "l2_rsp_flit[1185]", "l2_rsp_flit[1186]", "l2_rsp_flit[1187]", "l2_rsp_flit[1188]",
  "l2_rsp_flit[1189]", "l2_rsp_flit[1190]", "l2_rsp_flit[1191]", "l2_rsp_flit[1192]", "l2_rsp_flit[1193]", "l2_rsp_flit[1194]", "l2_rsp_flit[1195]", "l2_rsp_flit[1196]",
  "l2_rsp_flit[1197]", "l2_rsp_flit[1198]", "l2_rsp_flit[1199]", "l2_rsp_flit[1200]", "l2_rsp_flit[1201]", "l2_rsp_flit[1202]", "l2_rsp_flit[1203]", "l2_rsp_flit[1204]",
  "l2_rsp_flit[1205]", "l2_rsp_flit[1206]", "l2_rsp_flit[1207]", "l2_rsp_flit[1208]", "l2_rsp_flit[1209]", "l2_rsp_flit[1210]", "l2_rsp_flit[1211]", "l2_rsp_flit[1212]",
  "l2_rsp_flit[1213]", "l2_rsp_flit[1214]", "l2_rsp_flit[1215]", "l2_rsp_flit[1216]", "l2_rsp_flit[1217]", "l2_rsp_flit[1218]", "l2_rsp_flit[1219]", "l2_rsp_flit[1220]",
  "l2_rsp_flit[1221]", "l2_rsp_flit[1222]", "l2_rsp_flit[1223]", "l2_rsp_flit[1224]", "l2_rsp_flit[1225]", "l2_rsp_flit[1226]", "l2_rsp_flit[1227]", "l2_rsp_flit[1228]",
  "l2_rsp_flit[1229]", "l2_rsp_flit[1230]", "l2_rsp_flit[1231]", "l2_rsp_flit[1232]", "l2_rsp_flit[1233]", "l2_rsp_flit[1234]", "l2_rsp_flit[1235]", "l2_rsp_flit[1236]",
  "l2_rsp_flit[1237]", "l2_rsp_flit[1238]", "l2_rsp_flit[1239]", "l2_rsp_flit[1240]", "l2_rsp_flit[1241]", "l2_rsp_flit[1242]", "l2_rsp_flit[1243]", "l2_rsp_flit[1244]",
  "l2_rsp_flit[1245]", "l2_rsp_flit[1246]", "l2_rsp_flit[1247]", "l2_rsp_flit[1248]", "l2_rsp_flit[1249]", "l2_rsp_flit[1250]", "l2_rsp_flit[1251]", "l2_rsp_flit[1252]",
  "l2_rsp_flit[1253]", "l2_rsp_flit[1254]", "l2_rsp_flit[1255]", "l2_rsp_flit[1256]", "l2_rsp_flit[1257]", "l2_rsp_flit[1258]", "l2_rsp_flit[1259]", "l2_rsp_credit[8]",
  "l2_req_valid[9]", "l2_req_flit[648]", "l2_req_flit[649]", "l2_req_flit[650]", "l2_req_flit[651]", "l2_req_flit[652]", "l2_req_flit[653]", "l2_req_flit[654]",
  "l2_req_flit[655]", "l2_req_flit[656]", "l2_req_flit[657]", "l2_req_flit[658]", "l2_req_flit[659]", "l2_req_flit[660]", "l2_req_flit[661]", "l2_req_flit[662]",
  "l2_req_flit[663]", "l2_req_flit[664]", "l2_req_flit[665]", "l2_req_flit[666]", "l2_req_flit[667]", "l2_req_flit[668]", "l2_req_flit[669]", "l2_req_flit[670]",
  "l2_req_flit[671]", "l2_req_flit[672]", "l2_req_flit[673]", "l2_req_flit[674]", "l2_req_flit[675]", "l2_req_flit[676]", "l2_req_flit[677]", "l2_req_flit[678]",
  "l2_req_flit[679]", "l2_req_flit[680]", "l2_req_flit[681]", "l2_req_flit[682]", "l2_req_flit[683]", "l2_req_flit[684]", "l2_req_flit[685]", "l2_req_flit[686]",
  "l2_req_flit[687]", "l2_req_flit[688]", "l2_req_flit[689]", "l2_req_flit[690]", "l2_req_flit[691]", "l2_req_flit[692]", "l2_req_flit[693]", "l2_req_flit[694]",
  "l2_req_flit[695]", "l2_req_flit[696]", "l2_req_flit[697]", "l2_req_flit[698]", "l2_req_flit[699]", "l2_req_flit[700]", "l2_req_flit[701]", "l2_req_flit[702]",
  "l2_req_flit[703]", "l2_req_flit[704]", "l2_req_flit[705]", "l2_req_flit[706]", "l2_req_flit[707]", "l2_req_flit[708]", "l2_req_flit[709]", "l2_req_flit[710]",
  "l2_req_flit[711]", "l2_req_flit[712]", "l2_req_flit[713]", "l2_req_flit[714]", "l2_req_flit[715]", "l2_req_flit[716]", "l2_req_flit[717]", "l2_req_flit[718]",
  "l2_req_flit[719]", "l2_req_credit[9]", "l2_rsp_valid[9]", "l2_rsp_flit[1260]", "l2_rsp_flit[1261]", "l2_rsp_flit[1262]", "l2_rsp_flit[1263]", "l2_rsp_flit[1264]",
  "l2_rsp_flit[1265]", "l2_rsp_flit[1266]", "l2_rsp_flit[1267]", "l2_rsp_flit[1268]", "l2_rsp_flit[1269]", "l2_rsp_flit[1270]", "l2_rsp_flit[1271]", "l2_rsp_flit[1272]",
  "l2_rsp_flit[1273]", "l2_rsp_flit[1274]", "l2_rsp_flit[1275]", "l2_rsp_flit[1276]", "l2_rsp_flit[1277]", "l2_rsp_flit[1278]", "l2_rsp_flit[1279]", "l2_rsp_flit[1280]",
  "l2_rsp_flit[1281]", "l2_rsp_flit[1282]", "l2_rsp_flit[1283]", "l2_rsp_flit[1284]", "l2_rsp_flit[1285]", "l2_rsp_flit[1286]", "l2_rsp_flit[1287]", "l2_rsp_flit[1288]",
  "l2_rsp_flit[1289]", "l2_rsp_flit[1290]", "l2_rsp_flit[1291]", "l2_rsp_flit[1292]", "l2_rsp_flit[1293]", "l2_rsp_flit[1294]", "l2_rsp_flit[1295]", "l2_rsp_flit[1296]",
  "l2_rsp_flit[1297]", "l2_rsp_flit[1298]", "l2_rsp_flit[1299]", "l2_rsp_flit[1300]", "l2_rsp_flit[1301]", "l2_rsp_flit[1302]", "l2_rsp_flit[1303]", "l2_rsp_flit[1304]",
  "l2_rsp_flit[1305]", "l2_rsp_flit[1306]", "l2_rsp_flit[1307]", "l2_rsp_flit[1308]", "l2_rsp_flit[1309]", "l2_rsp_flit[1310]", "l2_rsp_flit[1311]", "l2_rsp_flit[1312]",
  "l2_rsp_flit[1313]", "l2_rsp_flit[1314]", "l2_rsp_flit[1315]", "l2_rsp_flit[1316]", "l2_rsp_flit[1317]", "l2_rsp_flit[1318]", "l2_rsp_flit[1319]", "l2_rsp_flit[1320]",
  "l2_rsp_flit[1321]", "l2_rsp_flit[1322]", "l2_rsp_flit[1323]", "l2_rsp_flit[1324]", "l2_rsp_flit[1325]", "l2_rsp_flit[1326]", "l2_rsp_flit[1327]", "l2_rsp_flit[1328]",
  "l2_rsp_flit[1329]", "l2_rsp_flit[1330]", "l2_rsp_flit[1331]", "l2_rsp_flit[1332]", "l2_rsp_flit[1333]", "l2_rsp_flit[1334]", "l2_rsp_flit[1335]", "l2_rsp_flit[1336]",
  "l2_rsp_flit[1337]", "l2_rsp_flit[1338]", "l2_rsp_flit[1339]", "l2_rsp_flit[1340]", "l2_rsp_flit[1341]", "l2_rsp_flit[1342]", "l2_rsp_flit[1343]", "l2_rsp_flit[1344]",
  "l2_rsp_flit[1345]", "l2_rsp_flit[1346]", "l2_rsp_flit[1347]", "l2_rsp_flit[1348]", "l2_rsp_flit[1349]", "l2_rsp_flit[1350]", "l2_rsp_flit[1351]", "l2_rsp_flit[1352]",
  "l2_rsp_flit[1353]", "l2_rsp_flit[1354]", "l2_rsp_flit[1355]", "l2_rsp_flit[1356]", "l2_rsp_flit[1357]", "l2_rsp_flit[1358]", "l2_rsp_flit[1359]", "l2_rsp_flit[1360]",
  "l2_rsp_flit[1361]", "l2_rsp_flit[1362]", "l2_rsp_flit[1363]", "l2_rsp_flit[1364]", "l2_rsp_flit[1365]", "l2_rsp_flit[1366]", "l2_rsp_flit[1367]", "l2_rsp_flit[1368]",
  "l2_rsp_flit[1369]", "l2_rsp_flit[1370]", "l2_rsp_flit[1371]", "l2_rsp_flit[1372]", "l2_rsp_flit[1373]", "l2_rsp_flit[1374]", "l2_rsp_flit[1375]", "l2_rsp_flit[1376]",
  "l2_rsp_flit[1377]", "l2_rsp_flit[1378]", "l2_rsp_flit[1379]", "l2_rsp_flit[1380]", "l2_rsp_flit[1381]", "l2_rsp_flit[1382]", "l2_rsp_flit[1383]", "l2_rsp_flit[1384]",
  "l2_rsp_flit[1385]", "l2_rsp_flit[1386]", "l2_rsp_flit[1387]", "l2_rsp_flit[1388]", "l2_rsp_flit[1389]", "l2_rsp_flit[1390]", "l2_rsp_flit[1391]", "l2_rsp_flit[1392]",
  "l2_rsp_flit[1393]", "l2_rsp_flit[1394]", "l2_rsp_flit[1395]", "l2_rsp_flit[1396]", "l2_rsp_flit[1397]", "l2_rsp_flit[1398]", "l2_rsp_flit[1399]", "l2_rsp_credit[9]",
  "l2_req_valid[10]", "l2_req_flit[720]", "l2_req_flit[721]", "l2_req_flit[722]", "l2_req_flit[723]", "l2_req_flit[724]", "l2_req_flit[725]", "l2_req_flit[726]",
  "l2_req_flit[727]", "l2_req_flit[728]", "l2_req_flit[729]", "l2_req_flit[730]", "l2_req_flit[731]", "l2_req_flit[732]", "l2_req_flit[733]", "l2_req_flit[734]",
  "l2_req_flit[735]", "l2_req_flit[736]", "l2_req_flit[737]", "l2_req_flit[738]", "l2_req_flit[739]", "l2_req_flit[740]", "l2_req_flit[741]", "l2_req_flit[742]",
  "l2_req_flit[743]", "l2_req_flit[744]", "l2_req_flit[745]", "l2_req_flit[746]", "l2_req_flit[747]", "l2_req_flit[748]", "l2_req_flit[749]", "l2_req_flit[750]",
  "l2_req_flit[751]", "l2_req_flit[752]", "l2_req_flit[753]", "l2_req_flit[754]", "l2_req_flit[755]", "l2_req_flit[756]", "l2_req_flit[757]", "l2_req_flit[758]",
  "l2_req_flit[759]", "l2_req_flit[760]", "l2_req_flit[761]", "l2_req_flit[762]", "l2_req_flit[763]", "l2_req_flit[764]", "l2_req_flit[765]", "l2_req_flit[766]",
  "l2_req_flit[767]", "l2_req_flit[768]", "l2_req_flit[769]", "l2_req_flit[770]", "l2_req_flit[771]", "l2_req_flit[772]", "l2_req_flit[773]", "l2_req_flit[774]",
  "l2_req_flit[775]", "l2_req_flit[776]", "l2_req_flit[777]", "l2_req_flit[778]", "l2_req_flit[779]", "l2_req_flit[780]", "l2_req_flit[781]", "l2_req_flit[782]",
  "l2_req_flit[783]", "l2_req_flit[784]", "l2_req_flit[785]", "l2_req_flit[786]", "l2_req_flit[787]", "l2_req_flit[788]", "l2_req_flit[789]", "l2_req_flit[790]",
  "l2_req_flit[791]", "l2_req_credit[10]", "l2_rsp_valid[10]", "l2_rsp_flit[1400]", "l2_rsp_flit[1401]", "l2_rsp_flit[1402]", "l2_rsp_flit[1403]", "l2_rsp_flit[1404]",
  "l2_rsp_flit[1405]", "l2_rsp_flit[1406]", "l2_rsp_flit[1407]", "l2_rsp_flit[1408]", "l2_rsp_flit[1409]", "l2_rsp_flit[1410]", "l2_rsp_flit[1411]", "l2_rsp_flit[1412]",
  "l2_rsp_flit[1413]", "l2_rsp_flit[1414]", "l2_rsp_flit[1415]", "l2_rsp_flit[1416]", "l2_rsp_flit[1417]", "l2_rsp_flit[1418]", "l2_rsp_flit[1419]", "l2_rsp_flit[1420]",
  "l2_rsp_flit[1421]", "l2_rsp_flit[1422]", "l2_rsp_flit[1423]", "l2_rsp_flit[1424]", "l2_rsp_flit[1425]", "l2_rsp_flit[1426]", "l2_rsp_flit[1427]", "l2_rsp_flit[1428]",
  "l2_rsp_flit[1429]", "l2_rsp_flit[1430]", "l2_rsp_flit[1431]", "l2_rsp_flit[1432]", "l2_rsp_flit[1433]", "l2_rsp_flit[1434]", "l2_rsp_flit[1435]", "l2_rsp_flit[1436]",
  "l2_rsp_flit[1437]", "l2_rsp_flit[1438]", "l2_rsp_flit[1439]", "l2_rsp_flit[1440]", "l2_rsp_flit[1441]", "l2_rsp_flit[1442]", "l2_rsp_flit[1443]", "l2_rsp_flit[1444]",
  "l2_rsp_flit[1445]", "l2_rsp_flit[1446]", "l2_rsp_flit[1447]", "l2_rsp_flit[1448]", "l2_rsp_flit[1449]", "l2_rsp_flit[1450]", "l2_rsp_flit[1451]", "l2_rsp_flit[1452]",
  "l2_rsp_flit[1453]", "l2_rsp_flit[1454]", "l2_rsp_flit[1455]", "l2_rsp_flit[1456]", "l2_rsp_flit[1457]", "l2_rsp_flit[1458]", "l2_rsp_flit[1459]", "l2_rsp_flit[1460]",
  "l2_rsp_flit[1461]", "l2_rsp_flit[1462]", "l2_rsp_flit[1463]", "l2_rsp_flit[1464]", "l2_rsp_flit[1465]", "l2_rsp_flit[1466]", "l2_rsp_flit[1467]", "l2_rsp_flit[1468]",
  "l2_rsp_flit[1469]", "l2_rsp_flit[1470]", "l2_rsp_flit[1471]", "l2_rsp_flit[1472]", "l2_rsp_flit[1473]", "l2_rsp_flit[1474]", "l2_rsp_flit[1475]", "l2_rsp_flit[1476]",
  "l2_rsp_flit[1477]", "l2_rsp_flit[1478]", "l2_rsp_flit[1479]", "l2_rsp_flit[1480]", "l2_rsp_flit[1481]", "l2_rsp_flit[1482]", "l2_rsp_flit[1483]", "l2_rsp_flit[1484]",
  "l2_rsp_flit[1485]", "l2_rsp_flit[1486]", "l2_rsp_flit[1487]", "l2_rsp_flit[1488]", "l2_rsp_flit[1489]", "l2_rsp_flit[1490]", "l2_rsp_flit[1491]", "l2_rsp_flit[1492]",
  "l2_rsp_flit[1493]", "l2_rsp_flit[1494]", "l2_rsp_flit[1495]", "l2_rsp_flit[1496]", "l2_rsp_flit[1497]", "l2_rsp_flit[1498]", "l2_rsp_flit[1499]", "l2_rsp_flit[1500]",
  "l2_rsp_flit[1501]", "l2_rsp_flit[1502]", "l2_rsp_flit[1503]", "l2_rsp_flit[1504]", "l2_rsp_flit[1505]", "l2_rsp_flit[1506]", "l2_rsp_flit[1507]", "l2_rsp_flit[1508]",
  "l2_rsp_flit[1509]", "l2_rsp_flit[1510]", "l2_rsp_flit[1511]", "l2_rsp_flit[1512]", "l2_rsp_flit[1513]", "l2_rsp_flit[1514]", "l2_rsp_flit[1515]", "l2_rsp_flit[1516]",
  "l2_rsp_flit[1517]", "l2_rsp_flit[1518]", "l2_rsp_flit[1519]", "l2_rsp_flit[1520]", "l2_rsp_flit[1521]", "l2_rsp_flit[1522]", "l2_rsp_flit[1523]", "l2_rsp_flit[1524]",
  "l2_rsp_flit[1525]", "l2_rsp_flit[1526]", "l2_rsp_flit[1527]", "l2_rsp_flit[1528]", "l2_rsp_flit[1529]", "l2_rsp_flit[1530]", "l2_rsp_flit[1531]", "l2_rsp_flit[1532]",
  "l2_rsp_flit[1533]", "l2_rsp_flit[1534]", "l2_rsp_flit[1535]", "l2_rsp_flit[1536]", "l2_rsp_flit[1537]", "l2_rsp_flit[1538]", "l2_rsp_flit[1539]", "l2_rsp_credit[10]",
  "l2_req_valid[11]", "l2_req_flit[792]", "l2_req_flit[793]", "l2_req_flit[794]", "l2_req_flit[795]", "l2_req_flit[796]", "l2_req_flit[797]", "l2_req_flit[798]",
  "l2_req_flit[799]", "l2_req_flit[800]", "l2_req_flit[801]", "l2_req_flit[802]", "l2_req_flit[803]", "l2_req_flit[804]", "l2_req_flit[805]", "l2_req_flit[806]",
  "l2_req_flit[807]", "l2_req_flit[808]", "l2_req_flit[809]", "l2_req_flit[810]", "l2_req_flit[811]", "l2_req_flit[812]", "l2_req_flit[813]", "l2_req_flit[814]",
  "l2_req_flit[815]", "l2_req_flit[816]", "l2_req_flit[817]", "l2_req_flit[818]", "l2_req_flit[819]", "l2_req_flit[820]", "l2_req_flit[821]", "l2_req_flit[822]",
  "l2_req_flit[823]", "l2_req_flit[824]", "l2_req_flit[825]", "l2_req_flit[826]", "l2_req_flit[827]", "l2_req_flit[828]", "l2_req_flit[829]", "l2_req_flit[830]",
  "l2_req_flit[831]", "l2_req_flit[832]", "l2_req_flit[833]", "l2_req_flit[834]", "l2_req_flit[835]", "l2_req_flit[836]", "l2_req_flit[837]", "l2_req_flit[838]",
  "l2_req_flit[839]", "l2_req_flit[840]", "l2_req_flit[841]", "l2_req_flit[842]", "l2_req_flit[843]", "l2_req_flit[844]", "l2_req_flit[845]", "l2_req_flit[846]",
  "l2_req_flit[847]", "l2_req_flit[848]", "l2_req_flit[849]", "l2_req_flit[850]", "l2_req_flit[851]", "l2_req_flit[852]", "l2_req_flit[853]", "l2_req_flit[854]",
  "l2_req_flit[855]", "l2_req_flit[856]", "l2_req_flit[857]", "l2_req_flit[858]", "l2_req_flit[859]", "l2_req_flit[860]", "l2_req_flit[861]", "l2_req_flit[862]",
  "l2_req_flit[863]", "l2_req_credit[11]", "l2_rsp_valid[11]", "l2_rsp_flit[1540]", "l2_rsp_flit[1541]", "l2_rsp_flit[1542]", "l2_rsp_flit[1543]", "l2_rsp_flit[1544]",
  "l2_rsp_flit[1545]", "l2_rsp_flit[1546]", "l2_rsp_flit[1547]", "l2_rsp_flit[1548]", "l2_rsp_flit[1549]", "l2_rsp_flit[1550]", "l2_rsp_flit[1551]", "l2_rsp_flit[1552]",
  "l2_rsp_flit[1553]", "l2_rsp_flit[1554]", "l2_rsp_flit[1555]", "l2_rsp_flit[1556]", "l2_rsp_flit[1557]", "l2_rsp_flit[1558]", "l2_rsp_flit[1559]", "l2_rsp_flit[1560]",
  "l2_rsp_flit[1561]", "l2_rsp_flit[1562]", "l2_rsp_flit[1563]", "l2_rsp_flit[1564]", "l2_rsp_flit[1565]", "l2_rsp_flit[1566]", "l2_rsp_flit[1567]", "l2_rsp_flit[1568]",
  "l2_rsp_flit[1569]", "l2_rsp_flit[1570]", "l2_rsp_flit[1571]", "l2_rsp_flit[1572]", "l2_rsp_flit[1573]", "l2_rsp_flit[1574]", "l2_rsp_flit[1575]", "l2_rsp_flit[1576]",
  "l2_rsp_flit[1577]", "l2_rsp_flit[1578]", "l2_rsp_flit[1579]", "l2_rsp_flit[1580]", "l2_rsp_flit[1581]", "l2_rsp_flit[1582]", "l2_rsp_flit[1583]", "l2_rsp_flit[1584]",
  "l2_rsp_flit[1585]", "l2_rsp_flit[1586]", "l2_rsp_flit[1587]", "l2_rsp_flit[1588]", "l2_rsp_flit[1589]", "l2_rsp_flit[1590]", "l2_rsp_flit[1591]", "l2_rsp_flit[1592]",
  "l2_rsp_flit[1593]", "l2_rsp_flit[1594]", "l2_rsp_flit[1595]", "l2_rsp_flit[1596]", "l2_rsp_flit[1597]", "l2_rsp_flit[1598]", "l2_rsp_flit[1599]", "l2_rsp_flit[1600]",
  "l2_rsp_flit[1601]", "l2_rsp_flit[1602]", "l2_rsp_flit[1603]", "l2_rsp_flit[1604]", "l2_rsp_flit[1605]", "l2_rsp_flit[1606]", "l2_rsp_flit[1607]", "l2_rsp_flit[1608]",
  "l2_rsp_flit[1609]", "l2_rsp_flit[1610]", "l2_rsp_flit[1611]", "l2_rsp_flit[1612]", "l2_rsp_flit[1613]", "l2_rsp_flit[1614]", "l2_rsp_flit[1615]", "l2_rsp_flit[1616]",
  "l2_rsp_flit[1617]", "l2_rsp_flit[1618]", "l2_rsp_flit[1619]", "l2_rsp_flit[1620]", "l2_rsp_flit[1621]", "l2_rsp_flit[1622]", "l2_rsp_flit[1623]", "l2_rsp_flit[1624]",
  "l2_rsp_flit[1625]", "l2_rsp_flit[1626]", "l2_rsp_flit[1627]", "l2_rsp_flit[1628]", "l2_rsp_flit[1629]", "l2_rsp_flit[1630]", "l2_rsp_flit[1631]", "l2_rsp_flit[1632]",
  "l2_rsp_flit[1633]", "l2_rsp_flit[1634]", "l2_rsp_flit[1635]", "l2_rsp_flit[1636]", "l2_rsp_flit[1637]", "l2_rsp_flit[1638]", "l2_rsp_flit[1639]", "l2_rsp_flit[1640]",
  "l2_rsp_flit[1641]", "l2_rsp_flit[1642]", "l2_rsp_flit[1643]", "l2_rsp_flit[1644]", "l2_rsp_flit[1645]", "l2_rsp_flit[1646]", "l2_rsp_flit[1647]", "l2_rsp_flit[1648]",
  "l2_rsp_flit[1649]", "l2_rsp_flit[1650]", "l2_rsp_flit[1651]", "l2_rsp_flit[1652]", "l2_rsp_flit[1653]", "l2_rsp_flit[1654]", "l2_rsp_flit[1655]", "l2_rsp_flit[1656]",
  "l2_rsp_flit[1657]", "l2_rsp_flit[1658]", "l2_rsp_flit[1659]", "l2_rsp_flit[1660]", "l2_rsp_flit[1661]", "l2_rsp_flit[1662]", "l2_rsp_flit[1663]", "l2_rsp_flit[1664]",
  "l2_rsp_flit[1665]", "l2_rsp_flit[1666]", "l2_rsp_flit[1667]", "l2_rsp_flit[1668]", "l2_rsp_flit[1669]", "l2_rsp_flit[1670]", "l2_rsp_flit[1671]", "l2_rsp_flit[1672]",
  "l2_rsp_flit[1673]", "l2_rsp_flit[1674]", "l2_rsp_flit[1675]", "l2_rsp_flit[1676]", "l2_rsp_flit[1677]", "l2_rsp_flit[1678]", "l2_rsp_flit[1679]", "l2_rsp_credit[11]"
]
reason = "the late change moves the requester pins of ports 8 to 11, all 864 of them, from the north edge to the east edge in the same order; every other pin, the outline, the clock tree and the logic stay as in the base"

[[macro]]
name = "noc_quad"
lef = "$quad_views/noc_quad.lef"
gds = "build/noc_quad/6_final.gds"
lib = { slow = "$quad_views/noc_quad_SS.lib", typical = "$quad_views/noc_quad_TT.lib", fast = "$quad_views/noc_quad_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, four chains in each partition, four on clk and one on reg_clk at the top, so the RTL only passes scan_in to scan_out"

# Response flit fields that the channels drive to zero
# Bits 134 to 138 of each channel's 140-bit response flit: the top tag bit
# and the port field. The list is written out by channel (c * 140 + 134 to
# c * 140 + 138).
[[allow]]
what = "unread_input"
names = [
  "hbm_rsp_flit[134]", "hbm_rsp_flit[135]", "hbm_rsp_flit[136]", "hbm_rsp_flit[137]", "hbm_rsp_flit[138]", "hbm_rsp_flit[274]", "hbm_rsp_flit[275]", "hbm_rsp_flit[276]",
  "hbm_rsp_flit[277]", "hbm_rsp_flit[278]", "hbm_rsp_flit[414]", "hbm_rsp_flit[415]", "hbm_rsp_flit[416]", "hbm_rsp_flit[417]", "hbm_rsp_flit[418]", "hbm_rsp_flit[554]",
  "hbm_rsp_flit[555]", "hbm_rsp_flit[556]", "hbm_rsp_flit[557]", "hbm_rsp_flit[558]", "hbm_rsp_flit[694]", "hbm_rsp_flit[695]", "hbm_rsp_flit[696]", "hbm_rsp_flit[697]",
  "hbm_rsp_flit[698]", "hbm_rsp_flit[834]", "hbm_rsp_flit[835]", "hbm_rsp_flit[836]", "hbm_rsp_flit[837]", "hbm_rsp_flit[838]", "hbm_rsp_flit[974]", "hbm_rsp_flit[975]",
  "hbm_rsp_flit[976]", "hbm_rsp_flit[977]", "hbm_rsp_flit[978]", "hbm_rsp_flit[1114]", "hbm_rsp_flit[1115]", "hbm_rsp_flit[1116]", "hbm_rsp_flit[1117]", "hbm_rsp_flit[1118]",
  "hbm_rsp_flit[1254]", "hbm_rsp_flit[1255]", "hbm_rsp_flit[1256]", "hbm_rsp_flit[1257]", "hbm_rsp_flit[1258]", "hbm_rsp_flit[1394]", "hbm_rsp_flit[1395]", "hbm_rsp_flit[1396]",
  "hbm_rsp_flit[1397]", "hbm_rsp_flit[1398]", "hbm_rsp_flit[1534]", "hbm_rsp_flit[1535]", "hbm_rsp_flit[1536]", "hbm_rsp_flit[1537]", "hbm_rsp_flit[1538]", "hbm_rsp_flit[1674]",
  "hbm_rsp_flit[1675]", "hbm_rsp_flit[1676]", "hbm_rsp_flit[1677]", "hbm_rsp_flit[1678]", "hbm_rsp_flit[1814]", "hbm_rsp_flit[1815]", "hbm_rsp_flit[1816]", "hbm_rsp_flit[1817]",
  "hbm_rsp_flit[1818]", "hbm_rsp_flit[1954]", "hbm_rsp_flit[1955]", "hbm_rsp_flit[1956]", "hbm_rsp_flit[1957]", "hbm_rsp_flit[1958]", "hbm_rsp_flit[2094]", "hbm_rsp_flit[2095]",
  "hbm_rsp_flit[2096]", "hbm_rsp_flit[2097]", "hbm_rsp_flit[2098]", "hbm_rsp_flit[2234]", "hbm_rsp_flit[2235]", "hbm_rsp_flit[2236]", "hbm_rsp_flit[2237]", "hbm_rsp_flit[2238]"
]
reason = "the channel returns the read's 5-bit landing slot in the low tag bits and drives zero in the top tag bit and the port field; the adapter takes the read's port and tag from the slot's entry"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["*request_offer_reg"]
reason = "the host's request, registered on reg_clk until reg_ack rises, enters a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port_reset.stages[1]_reg"]
reason = "the register port's reset level enters a two-flop synchroniser on clk, which holds the acknowledge logic clear"

[[crossing]]
scheme = "synchroniser"
from = ["*access_done_reg"]
reason = "the acknowledge enters a two-flop synchroniser on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*reset_hold_reg", "*notice_reg"]
reason = "the network reset reaches reg_clk only as these two registered levels on clk, each through a two-flop synchroniser: one holds back reg_ack, the other asks the reg_clk side to mark the request it holds"

[[crossing]]
scheme = "synchroniser"
from = ["*notice_taken_reg"]
reason = "the reg_clk side's echo of the reset notice enters a two-flop synchroniser on clk"

[[crossing]]
scheme = "qualified"
from = ["*read_data*"]
reason = "the read data is held from the end of the access and loaded on reg_clk only as the synchronised acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["*held_write*", "*held_address*", "*held_wdata*", "*request_reset_reg"]
reason = "the write flag, address and data are held on reg_clk from the edge that registers the request, and the reset mark from the edge that takes the notice; clk loads them only when the synchronised request starts an access, which waits for the synchronised echo of the notice"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the network reset asserts asynchronously at reset_sync, which releases it on clk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["*u_port_release_sync.u_stage0"]
reason = "the register port's reset pin enters a two-flop synchroniser on clk as data, so that the network-reset notice knows from when a request can be pending"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port reset asserts asynchronously at its own reset_sync, which releases it on reg_clk"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_quad*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is 0, so no scan flop behind a partition's scan_in captures it; the chains shift only in shift mode, which times scan_in against clk, and the functional mode cuts its setup"

# Coverage
[[coverage.exclude]]
module = "noc_channel_adapter"
text = ["if (issue && !link_ready) begin"]
reason = "an adapter issues only with a channel credit and a request flit, and neither can reach it before link_ready, because the channels return no credit before cycle 16 and the requesters get no l2_req credit before CTRL.enable, which software sets after cycle 16"

[power]
workload = "test=workload,seed=1"
