# Written by scripts/eco_frozen.py from the ECO's cell report (make eco-handoff).
# The ECO keeps release 1.0.1's outline, pins and their order, every release cell in its place and
# the clock tree. It removes 173 cells and adds 14 registers, named here.
[frozen]
start = "build/rpdcch/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["_129219_", "_129220_", "_129221_", "_131410_", "_131411_", "_131412_", "_131413_", "_131414_", "_131415_", "_131416_", "_131417_", "_131418_", "_131419_", "_131420_", "_131421_", "_131422_", "_131423_", "_131424_", "_131425_", "_131426_", "_131427_", "_131428_", "_131429_", "_131430_", "_131431_", "_131432_", "_131433_", "_131434_", "_131435_", "_131436_", "_131437_", "_131438_", "_131439_", "_131440_", "_131441_", "_131442_", "_131443_", "_131444_", "_131445_", "_131446_", "_131447_", "_131448_", "_131449_", "_131450_", "_131451_", "_131452_", "_131453_", "_131454_", "_131455_", "_131456_", "_131457_", "_131458_", "_131459_", "_131460_", "_131461_", "_131462_", "_131463_", "_131464_", "_131465_", "_131466_", "_131467_", "_131468_", "_131469_", "_131470_", "_131471_", "_131472_", "_131473_", "_131474_", "_131475_", "_131476_", "_131477_", "_131478_", "_131479_", "_131480_", "_131481_", "_131482_", "_131483_", "_131484_", "_131485_", "_131486_", "_131487_", "_131488_", "_131489_", "_131490_", "_131491_", "_131492_", "_131493_", "_131494_", "_131495_", "_131496_", "_131497_", "_131498_", "_131499_", "_131500_", "_131501_", "_131502_", "_131503_", "_131504_", "_131505_", "_131506_", "_131507_", "_131508_", "_131509_", "_131510_", "_131511_", "_131512_", "_131513_", "_131514_", "_131515_", "_131516_", "_131517_", "_131518_", "_131519_", "_131520_", "_131521_", "_131522_", "_131523_", "_131524_", "_131525_", "_131526_", "_131527_", "_131528_", "_131529_", "_131530_", "_131531_", "_131532_", "_131533_", "_131534_", "_131535_", "_131536_", "_131537_", "_131538_", "_131539_", "_131540_", "_131541_", "_131542_", "_131543_", "_131544_", "_131545_", "_131546_", "_131547_", "_131548_", "_131549_", "_131550_", "_131551_", "_131552_", "_131553_", "_131554_", "_131555_", "_131556_", "_131557_", "_131558_", "_131559_", "_131560_", "_131561_", "_131562_", "_131563_", "_131564_", "_131565_", "_131566_", "_131611_", "_131612_", "_131613_", "_131614_", "_131615_", "_131670_", "_131671_", "_131673_", "_131674_", "_131717_", "_131718_", "_131757_", "_134822__63", "dci_data[60]_reg", "res_data[60]_reg", "u_cand_gather.work[397]_reg", "u_cand_gather.work[398]_reg", "u_cand_gather.work[399]_reg", "u_cand_gather.work[400]_reg", "u_cfg_sync.cfg[397]_reg", "u_cfg_sync.cfg[398]_reg", "u_cfg_sync.cfg[399]_reg", "u_cfg_sync.cfg[400]_reg", "u_result_out.entry[60]_reg", "u_result_out.entry[124]_reg", "u_result_out.entry[188]_reg", "u_result_out.entry[252]_reg"]
reason = "the removed cells are the old input logic of the registers whose next state the patch changes, which nothing reads once the copied logic drives them, and the tie cell of res_data[60]; the added registers are new sinks on existing clock tree leaves"
