include = "signoff/dbe.limits.toml"
design = "design.json"
# The flat block of about 60,000 cells with eight SRAMs gets four times the default time-outs.
patience = 4

# Release 1.5 is a functional ECO on release 1.4's final database, so synth is the synthesis
# of the new RTL, and the layout is the ECO's.
[files]
synth = "build/flow/results/asap7/dbe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dbe/eco/6_final.odb"
gds = "build/flow/results/asap7/dbe/eco/6_final.gds"

# The ECO keeps release 1.4's ports, pins, pin order, outline, placement and clock tree. The
# base is release 1.4 rebuilt by make base, whose netlist and DEF equal the release's.
[frozen]
start = "build/release-1.4/source/build/flow/results/asap7/dbe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the base cells that its new cones leave without a load, and the clock tree gains the new registers of NEG_GAIN, SPLIT and the boost's gain select on existing leaves"
# begin frozen exceptions
# 1566 removed base cells and 76 new registers, written by scripts/frozen_exceptions
except = [
  "_61995_",
  "_62021_",
  "_62022_",
  "_62023_",
  "_62026_",
  "_62027_",
  "_62028_",
  "_62031_",
  "_62032_",
  "_62035_",
  "_62036_",
  "_62037_",
  "_62038_",
  "_62039_",
  "_62040_",
  "_62041_",
  "_62042_",
  "_62043_",
  "_62044_",
  "_62045_",
  "_62046_",
  "_62047_",
  "_62048_",
  "_62049_",
  "_62050_",
  "_62051_",
  "_62052_",
  "_62053_",
  "_62054_",
  "_62055_",
  "_62056_",
  "_62057_",
  "_62058_",
  "_62059_",
  "_62060_",
  "_62061_",
  "_62062_",
  "_62063_",
  "_62064_",
  "_62065_",
  "_62066_",
  "_62067_",
  "_62068_",
  "_62069_",
  "_62070_",
  "_62071_",
  "_62072_",
  "_62073_",
  "_62074_",
  "_62077_",
  "_62078_",
  "_62079_",
  "_62080_",
  "_62081_",
  "_62082_",
  "_62083_",
  "_62084_",
  "_62085_",
  "_62086_",
  "_62087_",
  "_62088_",
  "_62089_",
  "_62090_",
  "_62091_",
  "_62092_",
  "_62094_",
  "_62095_",
  "_62096_",
  "_62100_",
  "_62101_",
  "_62102_",
  "_62103_",
  "_62104_",
  "_70892_",
  "_70893_",
  "_70895_",
  "_70896_",
  "_70897_",
  "_70898_",
  "_70899_",
  "_70902_",
  "_70909_",
  "_70910_",
  "_70912_",
  "_70913_",
  "_70914_",
  "_70915_",
  "_70916_",
  "_70917_",
  "_70918_",
  "_70919_",
  "_70922_",
  "_70923_",
  "_70925_",
  "_70928_",
  "_70929_",
  "_70931_",
  "_70934_",
  "_70935_",
  "_70937_",
  "_70938_",
  "_70940_",
  "_70941_",
  "_70943_",
  "_70944_",
  "_70945_",
  "_70946_",
  "_70947_",
  "_70948_",
  "_70949_",
  "_70950_",
  "_70951_",
  "_70952_",
  "_70953_",
  "_70954_",
  "_70955_",
  "_70956_",
  "_70958_",
  "_70959_",
  "_70960_",
  "_70963_",
  "_70964_",
  "_70965_",
  "_70966_",
  "_70967_",
  "_70969_",
  "_70970_",
  "_70971_",
  "_70972_",
  "_70973_",
  "_70974_",
  "_70975_",
  "_70976_",
  "_70977_",
  "_70978_",
  "_70980_",
  "_70981_",
  "_70984_",
  "_70985_",
  "_70986_",
  "_70987_",
  "_70988_",
  "_70989_",
  "_70990_",
  "_70991_",
  "_70992_",
  "_70993_",
  "_70994_",
  "_70995_",
  "_70996_",
  "_71004_",
  "_71005_",
  "_71008_",
  "_71009_",
  "_71010_",
  "_71011_",
  "_71014_",
  "_71015_",
  "_71017_",
  "_71018_",
  "_71019_",
  "_71020_",
  "_71022_",
  "_71023_",
  "_71024_",
  "_71025_",
  "_71026_",
  "_71027_",
  "_71028_",
  "_71029_",
  "_71031_",
  "_71032_",
  "_71033_",
  "_71036_",
  "_71037_",
  "_71038_",
  "_71039_",
  "_71040_",
  "_71041_",
  "_71042_",
  "_71043_",
  "_71044_",
  "_71045_",
  "_71047_",
  "_71048_",
  "_71049_",
  "_71050_",
  "_71051_",
  "_71052_",
  "_71053_",
  "_71054_",
  "_72070_",
  "_72071_",
  "_72074_",
  "_72075_",
  "_72077_",
  "_72078_",
  "_72080_",
  "_72082_",
  "_72083_",
  "_72084_",
  "_72085_",
  "_72086_",
  "_72087_",
  "_72088_",
  "_72089_",
  "_72090_",
  "_72091_",
  "_72092_",
  "_72095_",
  "_72096_",
  "_72098_",
  "_72099_",
  "_72100_",
  "_72102_",
  "_72103_",
  "_72104_",
  "_72106_",
  "_72107_",
  "_72108_",
  "_72109_",
  "_72110_",
  "_72111_",
  "_72112_",
  "_72113_",
  "_72114_",
  "_72115_",
  "_72116_",
  "_72117_",
  "_72118_",
  "_72119_",
  "_72122_",
  "_72123_",
  "_72124_",
  "_72126_",
  "_72127_",
  "_72128_",
  "_72129_",
  "_72130_",
  "_72131_",
  "_72132_",
  "_72133_",
  "_72134_",
  "_72135_",
  "_72136_",
  "_72137_",
  "_72138_",
  "_72139_",
  "_72140_",
  "_72141_",
  "_72144_",
  "_72145_",
  "_72146_",
  "_72147_",
  "_72150_",
  "_72151_",
  "_72153_",
  "_72154_",
  "_72155_",
  "_72156_",
  "_72157_",
  "_72159_",
  "_72160_",
  "_72161_",
  "_72162_",
  "_72163_",
  "_72164_",
  "_72165_",
  "_72166_",
  "_72167_",
  "_72169_",
  "_72170_",
  "_72171_",
  "_72172_",
  "_72173_",
  "_72174_",
  "_72175_",
  "_72176_",
  "_72177_",
  "_72178_",
  "_72179_",
  "_72180_",
  "_72181_",
  "_72182_",
  "_72183_",
  "_72184_",
  "_72185_",
  "_72186_",
  "_72187_",
  "_72188_",
  "_72189_",
  "_72190_",
  "_72193_",
  "_72194_",
  "_72197_",
  "_72198_",
  "_72199_",
  "_72200_",
  "_72201_",
  "_72202_",
  "_72203_",
  "_72204_",
  "_72205_",
  "_72206_",
  "_72208_",
  "_72209_",
  "_72210_",
  "_72211_",
  "_72212_",
  "_72213_",
  "_72214_",
  "_72215_",
  "_72220_",
  "_72221_",
  "_72222_",
  "_72223_",
  "_72224_",
  "_72225_",
  "_72226_",
  "_72227_",
  "_72228_",
  "_72229_",
  "_72230_",
  "_72231_",
  "_72232_",
  "_72233_",
  "_72234_",
  "_72235_",
  "_72236_",
  "_72237_",
  "_72238_",
  "_72239_",
  "_72240_",
  "_72241_",
  "_72242_",
  "_72243_",
  "_72244_",
  "_72245_",
  "_72246_",
  "_72247_",
  "_72248_",
  "_72249_",
  "_72250_",
  "_72251_",
  "_72252_",
  "_72255_",
  "_72256_",
  "_72257_",
  "_72258_",
  "_72259_",
  "_72260_",
  "_72261_",
  "_72262_",
  "_72263_",
  "_72264_",
  "_72265_",
  "_72266_",
  "_72267_",
  "_72268_",
  "_72269_",
  "_72270_",
  "_72271_",
  "_72272_",
  "_72273_",
  "_72274_",
  "_72275_",
  "_72276_",
  "_72279_",
  "_72280_",
  "_72281_",
  "_72282_",
  "_72283_",
  "_72284_",
  "_72285_",
  "_72286_",
  "_72287_",
  "_72288_",
  "_72289_",
  "_72290_",
  "_72291_",
  "_72292_",
  "_72293_",
  "_72294_",
  "_72296_",
  "_72297_",
  "_72298_",
  "_72299_",
  "_72300_",
  "_72301_",
  "_72302_",
  "_72303_",
  "_72304_",
  "_72305_",
  "_72306_",
  "_72307_",
  "_72308_",
  "_72309_",
  "_72310_",
  "_72311_",
  "_72312_",
  "_72313_",
  "_72314_",
  "_72315_",
  "_72316_",
  "_72317_",
  "_72318_",
  "_72319_",
  "_72320_",
  "_72321_",
  "_72322_",
  "_72324_",
  "_72325_",
  "_72326_",
  "_72327_",
  "_72328_",
  "_72329_",
  "_72330_",
  "_72331_",
  "_72332_",
  "_72333_",
  "_72334_",
  "_72335_",
  "_72336_",
  "_72337_",
  "_72338_",
  "_72339_",
  "_72340_",
  "_72341_",
  "_72342_",
  "_72343_",
  "_72344_",
  "_72345_",
  "_72346_",
  "_72347_",
  "_72348_",
  "_72349_",
  "_72350_",
  "_72351_",
  "_72352_",
  "_72353_",
  "_72354_",
  "_72355_",
  "_72356_",
  "_72357_",
  "_72358_",
  "_72359_",
  "_72360_",
  "_72361_",
  "_72362_",
  "_72363_",
  "_72364_",
  "_72366_",
  "_72367_",
  "_72368_",
  "_72369_",
  "_72370_",
  "_72371_",
  "_72373_",
  "_72374_",
  "_72375_",
  "_72376_",
  "_72377_",
  "_72378_",
  "_72379_",
  "_72380_",
  "_72382_",
  "_72383_",
  "_72384_",
  "_72385_",
  "_72386_",
  "_72387_",
  "_72388_",
  "_72389_",
  "_72390_",
  "_72391_",
  "_72392_",
  "_72393_",
  "_72394_",
  "_72395_",
  "_72396_",
  "_72397_",
  "_72398_",
  "_72399_",
  "_72400_",
  "_72401_",
  "_72402_",
  "_72403_",
  "_72404_",
  "_72405_",
  "_72406_",
  "_72408_",
  "_72409_",
  "_72410_",
  "_72411_",
  "_72412_",
  "_72413_",
  "_72414_",
  "_72415_",
  "_72416_",
  "_72418_",
  "_72419_",
  "_72420_",
  "_72421_",
  "_72422_",
  "_72423_",
  "_72424_",
  "_72425_",
  "_72426_",
  "_72427_",
  "_72428_",
  "_72429_",
  "_72430_",
  "_72431_",
  "_72432_",
  "_72433_",
  "_72434_",
  "_72435_",
  "_72436_",
  "_72437_",
  "_72438_",
  "_72439_",
  "_72440_",
  "_72441_",
  "_72442_",
  "_72443_",
  "_72444_",
  "_72445_",
  "_72446_",
  "_72447_",
  "_72448_",
  "_72449_",
  "_72450_",
  "_72452_",
  "_72453_",
  "_72454_",
  "_72455_",
  "_72456_",
  "_72457_",
  "_72458_",
  "_72459_",
  "_72460_",
  "_72461_",
  "_72462_",
  "_72463_",
  "_72464_",
  "_72465_",
  "_72466_",
  "_72467_",
  "_72468_",
  "_72469_",
  "_72470_",
  "_72471_",
  "_72472_",
  "_72473_",
  "_72474_",
  "_72475_",
  "_72476_",
  "_72477_",
  "_72478_",
  "_72479_",
  "_72480_",
  "_72481_",
  "_72482_",
  "_72483_",
  "_72484_",
  "_72485_",
  "_72486_",
  "_72487_",
  "_72488_",
  "_72489_",
  "_72490_",
  "_72491_",
  "_72492_",
  "_72493_",
  "_72494_",
  "_72495_",
  "_72496_",
  "_72497_",
  "_72498_",
  "_72499_",
  "_72500_",
  "_72501_",
  "_72502_",
  "_72503_",
  "_72504_",
  "_72505_",
  "_72506_",
  "_72507_",
  "_72508_",
  "_72509_",
  "_72510_",
  "_72511_",
  "_72513_",
  "_72514_",
  "_72515_",
  "_72516_",
  "_72517_",
  "_72518_",
  "_72519_",
  "_72520_",
  "_72521_",
  "_72522_",
  "_72523_",
  "_72524_",
  "_72525_",
  "_72526_",
  "_72527_",
  "_72528_",
  "_72529_",
  "_72530_",
  "_72531_",
  "_72532_",
  "_72533_",
  "_72534_",
  "_72535_",
  "_72536_",
  "_72537_",
  "_72538_",
  "_72539_",
  "_72540_",
  "_72541_",
  "_72542_",
  "_72543_",
  "_72544_",
  "_72545_",
  "_72546_",
  "_72547_",
  "_72548_",
  "_72549_",
  "_72550_",
  "_72551_",
  "_72552_",
  "_72553_",
  "_72554_",
  "_72555_",
  "_72556_",
  "_72557_",
  "_72558_",
  "_72559_",
  "_72560_",
  "_72561_",
  "_72562_",
  "_72563_",
  "_72564_",
  "_72565_",
  "_72566_",
  "_72567_",
  "_72568_",
  "_72569_",
  "_72570_",
  "_72571_",
  "_72572_",
  "_72573_",
  "_72574_",
  "_72575_",
  "_72576_",
  "_72577_",
  "_72578_",
  "_72579_",
  "_72580_",
  "_72581_",
  "_72582_",
  "_72583_",
  "_72584_",
  "_72585_",
  "_72586_",
  "_72587_",
  "_72588_",
  "_72589_",
  "_72590_",
  "_72591_",
  "_72592_",
  "_72593_",
  "_72594_",
  "_72595_",
  "_72596_",
  "_72597_",
  "_72598_",
  "_72599_",
  "_72600_",
  "_72601_",
  "_72602_",
  "_72603_",
  "_72604_",
  "_72605_",
  "_72606_",
  "_72607_",
  "_72608_",
  "_72609_",
  "_72610_",
  "_72611_",
  "_72612_",
  "_72613_",
  "_72614_",
  "_72615_",
  "_72616_",
  "_72617_",
  "_72618_",
  "_72619_",
  "_72620_",
  "_72621_",
  "_72622_",
  "_72623_",
  "_72624_",
  "_72625_",
  "_72626_",
  "_72627_",
  "_72628_",
  "_72629_",
  "_72630_",
  "_72631_",
  "_72632_",
  "_72633_",
  "_72634_",
  "_72635_",
  "_72636_",
  "_72637_",
  "_72638_",
  "_72639_",
  "_72640_",
  "_72641_",
  "_72642_",
  "_72643_",
  "_72644_",
  "_72645_",
  "_72646_",
  "_72647_",
  "_72648_",
  "_72649_",
  "_72650_",
  "_72651_",
  "_72652_",
  "_72653_",
  "_72654_",
  "_72655_",
  "_72656_",
  "_72657_",
  "_72658_",
  "_72659_",
  "_72660_",
  "_72661_",
  "_72662_",
  "_72663_",
  "_72664_",
  "_72665_",
  "_72666_",
  "_72667_",
  "_72668_",
  "_72669_",
  "_72670_",
  "_72671_",
  "_72672_",
  "_72673_",
  "_72674_",
  "_72675_",
  "_72676_",
  "_72677_",
  "_72678_",
  "_72679_",
  "_72680_",
  "_72681_",
  "_72682_",
  "_72683_",
  "_72684_",
  "_72685_",
  "_72686_",
  "_72687_",
  "_72688_",
  "_72689_",
  "_72690_",
  "_72691_",
  "_72692_",
  "_72693_",
  "_72694_",
  "_72695_",
  "_72696_",
  "_72697_",
  "_72698_",
  "_72699_",
  "_72700_",
  "_72701_",
  "_72702_",
  "_72703_",
  "_72704_",
  "_72705_",
  "_72706_",
  "_72707_",
  "_72708_",
  "_72709_",
  "_72710_",
  "_72711_",
  "_72712_",
  "_72713_",
  "_72714_",
  "_72715_",
  "_72716_",
  "_72717_",
  "_72718_",
  "_72719_",
  "_72720_",
  "_72721_",
  "_78004_",
  "_78005_",
  "_78006_",
  "_78007_",
  "_78008_",
  "_78009_",
  "_78010_",
  "_78011_",
  "_78012_",
  "_78013_",
  "_78014_",
  "_78015_",
  "_78016_",
  "_78017_",
  "_78018_",
  "_78019_",
  "_78020_",
  "_78021_",
  "_78022_",
  "_78023_",
  "_78024_",
  "_78025_",
  "_78026_",
  "_78029_",
  "_78030_",
  "_78031_",
  "_78032_",
  "_78033_",
  "_78034_",
  "_78035_",
  "_78036_",
  "_78037_",
  "_78038_",
  "_78039_",
  "_78040_",
  "_78041_",
  "_78042_",
  "_78043_",
  "_78044_",
  "_78045_",
  "_78046_",
  "_78047_",
  "_78048_",
  "_78049_",
  "_78050_",
  "_78051_",
  "_78052_",
  "_78053_",
  "_78054_",
  "_78055_",
  "_78056_",
  "_78057_",
  "_78058_",
  "_78059_",
  "_78060_",
  "_78061_",
  "_78062_",
  "_78063_",
  "_78064_",
  "_78065_",
  "_78066_",
  "_78067_",
  "_78068_",
  "_78069_",
  "_78070_",
  "_78071_",
  "_78072_",
  "_78073_",
  "_78074_",
  "_78077_",
  "_78078_",
  "_78079_",
  "_78080_",
  "_78081_",
  "_78082_",
  "_78083_",
  "_78084_",
  "_78085_",
  "_78086_",
  "_78087_",
  "_78088_",
  "_78089_",
  "_78090_",
  "_78091_",
  "_78092_",
  "_78093_",
  "_78094_",
  "_78095_",
  "_78096_",
  "_78097_",
  "_78098_",
  "_78101_",
  "_78102_",
  "_78103_",
  "_78104_",
  "_78105_",
  "_78106_",
  "_78107_",
  "_78108_",
  "_78109_",
  "_78110_",
  "_78111_",
  "_78112_",
  "_78113_",
  "_78114_",
  "_78115_",
  "_78116_",
  "_78117_",
  "_78118_",
  "_78119_",
  "_78120_",
  "_78121_",
  "_78122_",
  "_78123_",
  "_78124_",
  "_78125_",
  "_78126_",
  "_78127_",
  "_78128_",
  "_78129_",
  "_78130_",
  "_78131_",
  "_78132_",
  "_78133_",
  "_78134_",
  "_78135_",
  "_78136_",
  "_78137_",
  "_78138_",
  "_78139_",
  "_78140_",
  "_78141_",
  "_78142_",
  "_78143_",
  "_78144_",
  "_78145_",
  "_78146_",
  "_78147_",
  "_78148_",
  "_78149_",
  "_78150_",
  "_78151_",
  "_78152_",
  "_78153_",
  "_78154_",
  "_78155_",
  "_78156_",
  "_78157_",
  "_78158_",
  "_78159_",
  "_78160_",
  "_78161_",
  "_78162_",
  "_78163_",
  "_78164_",
  "_78165_",
  "_78166_",
  "_78167_",
  "_78168_",
  "_78169_",
  "_78170_",
  "_78171_",
  "_78172_",
  "_78173_",
  "_78174_",
  "_78175_",
  "_78176_",
  "_78177_",
  "_78178_",
  "_78179_",
  "_78180_",
  "_78181_",
  "_78182_",
  "_78183_",
  "_78184_",
  "_78185_",
  "_78186_",
  "_78187_",
  "_78188_",
  "_78189_",
  "_78190_",
  "_78191_",
  "_78192_",
  "_78193_",
  "_78194_",
  "_78195_",
  "_78196_",
  "_78197_",
  "_78198_",
  "_78199_",
  "_78200_",
  "_78201_",
  "_78202_",
  "_78203_",
  "_78204_",
  "_78205_",
  "_78206_",
  "_78207_",
  "_78208_",
  "_78209_",
  "_78210_",
  "_78211_",
  "_78212_",
  "_78213_",
  "_78214_",
  "_78215_",
  "_78216_",
  "_78217_",
  "_78218_",
  "_78219_",
  "_78220_",
  "_78221_",
  "_78222_",
  "_78223_",
  "_78224_",
  "_78225_",
  "_78226_",
  "_78227_",
  "_78228_",
  "_78229_",
  "_78230_",
  "_78231_",
  "_78232_",
  "_78233_",
  "_78234_",
  "_78235_",
  "_78236_",
  "_78237_",
  "_78238_",
  "_78239_",
  "_78240_",
  "_78241_",
  "_78242_",
  "_78243_",
  "_78244_",
  "_78245_",
  "_78246_",
  "_78247_",
  "_78248_",
  "_78249_",
  "_78250_",
  "_78251_",
  "_78252_",
  "_78253_",
  "_78254_",
  "_78255_",
  "_78256_",
  "_78257_",
  "_78258_",
  "_78259_",
  "_78260_",
  "_78261_",
  "_78262_",
  "_78263_",
  "_78264_",
  "_78265_",
  "_78266_",
  "_78267_",
  "_78268_",
  "_78269_",
  "_78270_",
  "_78271_",
  "_78272_",
  "_78273_",
  "_78274_",
  "_78275_",
  "_78276_",
  "_78277_",
  "_78278_",
  "_78279_",
  "_78280_",
  "_78281_",
  "_78282_",
  "_78283_",
  "_78284_",
  "_78285_",
  "_78286_",
  "_78287_",
  "_78288_",
  "_78289_",
  "_78290_",
  "_78291_",
  "_78292_",
  "_78293_",
  "_78294_",
  "_78295_",
  "_78296_",
  "_78297_",
  "_78298_",
  "_78299_",
  "_78300_",
  "_78301_",
  "_78302_",
  "_78303_",
  "_78304_",
  "_78305_",
  "_78306_",
  "_78307_",
  "_78308_",
  "_78309_",
  "_78310_",
  "_78311_",
  "_78312_",
  "_78313_",
  "_78314_",
  "_78315_",
  "_78316_",
  "_78317_",
  "_78318_",
  "_78319_",
  "_78320_",
  "_78321_",
  "_78322_",
  "_78323_",
  "_78324_",
  "_78325_",
  "_78326_",
  "_78327_",
  "_78328_",
  "_78329_",
  "_78330_",
  "_78331_",
  "_78332_",
  "_78333_",
  "_78334_",
  "_78335_",
  "_78336_",
  "_78337_",
  "_78338_",
  "_78339_",
  "_78340_",
  "_78341_",
  "_78342_",
  "_78343_",
  "_78344_",
  "_78345_",
  "_78346_",
  "_78347_",
  "_78348_",
  "_78349_",
  "_78350_",
  "_78351_",
  "_78352_",
  "_78353_",
  "_78354_",
  "_78355_",
  "_78356_",
  "_78357_",
  "_78358_",
  "_78359_",
  "_78360_",
  "_78361_",
  "_78362_",
  "_78363_",
  "_78364_",
  "_78365_",
  "_78366_",
  "_78367_",
  "_78368_",
  "_78369_",
  "_78370_",
  "_78371_",
  "_78372_",
  "_78373_",
  "_78374_",
  "_78375_",
  "_78376_",
  "_78377_",
  "_78378_",
  "_78379_",
  "_78380_",
  "_78381_",
  "_78382_",
  "_78383_",
  "_78384_",
  "_78385_",
  "_78386_",
  "_78387_",
  "_78388_",
  "_78389_",
  "_78390_",
  "_78391_",
  "_78392_",
  "_78393_",
  "_78394_",
  "_78395_",
  "_78396_",
  "_78397_",
  "_78398_",
  "_78399_",
  "_78400_",
  "_78401_",
  "_78402_",
  "_78403_",
  "_78404_",
  "_78405_",
  "_78406_",
  "_78407_",
  "_78408_",
  "_78409_",
  "_78410_",
  "_78411_",
  "_78412_",
  "_78413_",
  "_78414_",
  "_78415_",
  "_78416_",
  "_78417_",
  "_78418_",
  "_78419_",
  "_78420_",
  "_78421_",
  "_78422_",
  "_78423_",
  "_78424_",
  "_78425_",
  "_78426_",
  "_78427_",
  "_78428_",
  "_78429_",
  "_78430_",
  "_78431_",
  "_78432_",
  "_78433_",
  "_78434_",
  "_78435_",
  "_78436_",
  "_78437_",
  "_78438_",
  "_78439_",
  "_78440_",
  "_78441_",
  "_78442_",
  "_78443_",
  "_78444_",
  "_78445_",
  "_78446_",
  "_78447_",
  "_78448_",
  "_78449_",
  "_78450_",
  "_78451_",
  "_78452_",
  "_78453_",
  "_78454_",
  "_78455_",
  "_78456_",
  "_78457_",
  "_78458_",
  "_78459_",
  "_78460_",
  "_78461_",
  "_78462_",
  "_78463_",
  "_78464_",
  "_78465_",
  "_78466_",
  "_78467_",
  "_78468_",
  "_78469_",
  "_78470_",
  "_78471_",
  "_78472_",
  "_78473_",
  "_78474_",
  "_78475_",
  "_78476_",
  "_78477_",
  "_78478_",
  "_78479_",
  "_78480_",
  "_78481_",
  "_78482_",
  "_78483_",
  "_78484_",
  "_78485_",
  "_78486_",
  "_78487_",
  "_78488_",
  "_78489_",
  "_78490_",
  "_78491_",
  "_78492_",
  "_78493_",
  "_78494_",
  "_78495_",
  "_78496_",
  "_78497_",
  "_78498_",
  "_78499_",
  "_78500_",
  "_78501_",
  "_78502_",
  "_78503_",
  "_78504_",
  "_78505_",
  "_78506_",
  "_78507_",
  "_78508_",
  "_78509_",
  "_78510_",
  "_78511_",
  "_78512_",
  "_78513_",
  "_78514_",
  "_78515_",
  "_78516_",
  "_78517_",
  "_78518_",
  "_78519_",
  "_78520_",
  "_78521_",
  "_78522_",
  "_78523_",
  "_78524_",
  "_78525_",
  "_78526_",
  "_78527_",
  "_78528_",
  "_78529_",
  "_78530_",
  "_78531_",
  "_78532_",
  "_78533_",
  "_85793_",
  "_85794_",
  "_85795_",
  "_85796_",
  "_85797_",
  "_85798_",
  "_85799_",
  "_85800_",
  "_85801_",
  "_85802_",
  "_85803_",
  "_85804_",
  "_85805_",
  "_85806_",
  "_85807_",
  "_85808_",
  "_85809_",
  "_85810_",
  "_85811_",
  "_85813_",
  "_85814_",
  "_85815_",
  "_85816_",
  "_85817_",
  "_85818_",
  "_85819_",
  "_85820_",
  "_85821_",
  "_85822_",
  "_85823_",
  "_85824_",
  "_85825_",
  "_85826_",
  "_85827_",
  "_85828_",
  "_85829_",
  "_85830_",
  "_85831_",
  "_85832_",
  "_85833_",
  "_85834_",
  "_85835_",
  "_85836_",
  "_85837_",
  "_85838_",
  "_85839_",
  "_85840_",
  "_85841_",
  "_85842_",
  "_85843_",
  "_85844_",
  "_85845_",
  "_85846_",
  "_85847_",
  "_85873_",
  "_85874_",
  "_85875_",
  "_85876_",
  "_85877_",
  "_85878_",
  "_85879_",
  "_85880_",
  "_85881_",
  "_85882_",
  "_85883_",
  "_85884_",
  "_85885_",
  "_85886_",
  "_85887_",
  "_85888_",
  "_85889_",
  "_85890_",
  "_85891_",
  "_85892_",
  "_85893_",
  "_85894_",
  "_85895_",
  "_85896_",
  "_85897_",
  "_85898_",
  "_87434_",
  "_87435_",
  "_87436_",
  "_87437_",
  "_87438_",
  "_87439_",
  "_87440_",
  "_87441_",
  "_87442_",
  "_87443_",
  "_87444_",
  "_87445_",
  "_87446_",
  "_87447_",
  "_87448_",
  "_87449_",
  "_87450_",
  "_87451_",
  "_87452_",
  "_87453_",
  "_87454_",
  "_87455_",
  "_87456_",
  "_87457_",
  "_87458_",
  "_87459_",
  "_87460_",
  "_87461_",
  "_87462_",
  "_87463_",
  "_87464_",
  "_87465_",
  "_87466_",
  "_87467_",
  "_87468_",
  "_87469_",
  "_87470_",
  "_87471_",
  "_87472_",
  "_87473_",
  "_87474_",
  "_87475_",
  "_87476_",
  "_87477_",
  "_87478_",
  "_87479_",
  "_87480_",
  "_87481_",
  "_87482_",
  "_87483_",
  "_87484_",
  "_87485_",
  "_87486_",
  "_87487_",
  "_87488_",
  "_87489_",
  "_87490_",
  "_87491_",
  "_87492_",
  "_89625_",
  "_89626_",
  "_89659_",
  "_89667_",
  "_89668_",
  "_89669_",
  "_89683_",
  "_89684_",
  "_89685_",
  "_89725_",
  "_89726_",
  "_89727_",
  "_89728_",
  "_89729_",
  "_89730_",
  "_89740_",
  "_89759_",
  "_89772_",
  "_89773_",
  "_89774_",
  "_89775_",
  "_89776_",
  "_89781_",
  "_89782_",
  "_90360_",
  "_90361_",
  "_90362_",
  "_90383_",
  "_90384_",
  "_91333_",
  "_91334_",
  "_91339_",
  "_91340_",
  "_91341_",
  "_91342_",
  "_91343_",
  "_91344_",
  "_91345_",
  "_91346_",
  "_91347_",
  "_91348_",
  "_91349_",
  "_91350_",
  "_91351_",
  "_91356_",
  "_91357_",
  "_91358_",
  "_91359_",
  "hold4338",
  "place1905",
  "place2067",
  "place2068",
  "place2069",
  "place2140",
  "place2141",
  "place2142",
  "place2143",
  "place2144",
  "place2145",
  "place2146",
  "place2147",
  "place2148",
  "place2149",
  "place2150",
  "place2151",
  "place2152",
  "place2153",
  "place2154",
  "place2155",
  "place2156",
  "place2157",
  "place2158",
  "place2159",
  "place2160",
  "place2161",
  "place2162",
  "place2163",
  "place2164",
  "place2270",
  "place2272",
  "place2273",
  "place2274",
  "place2359",
  "place2481",
  "place2484",
  "place3225",
  "place3226",
  "place3227",
  "place3228",
  "place3229",
  "place3230",
  "place3231",
  "place3232",
  "place3233",
  "place3234",
  "place3235",
  "place3236",
  "place3237",
  "place3238",
  "place3239",
  "place3260",
  "place3285",
  "u_boost.active_split$_DFF_P_",
  "u_boost.g_lane[0].gain_5[0]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[10]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[11]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[1]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[2]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[3]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[4]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[5]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[6]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[7]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[8]$_DFF_P_",
  "u_boost.g_lane[0].gain_5[9]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[0]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[10]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[11]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[1]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[2]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[3]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[4]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[5]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[6]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[7]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[8]$_DFF_P_",
  "u_boost.g_lane[1].gain_5[9]$_DFF_P_",
  "u_boost.negative_gain_q[0]$_DFF_P_",
  "u_boost.negative_gain_q[10]$_DFF_P_",
  "u_boost.negative_gain_q[11]$_DFF_P_",
  "u_boost.negative_gain_q[1]$_DFF_P_",
  "u_boost.negative_gain_q[2]$_DFF_P_",
  "u_boost.negative_gain_q[3]$_DFF_P_",
  "u_boost.negative_gain_q[4]$_DFF_P_",
  "u_boost.negative_gain_q[5]$_DFF_P_",
  "u_boost.negative_gain_q[6]$_DFF_P_",
  "u_boost.negative_gain_q[7]$_DFF_P_",
  "u_boost.negative_gain_q[8]$_DFF_P_",
  "u_boost.negative_gain_q[9]$_DFF_P_",
  "u_boost.split_q$_DFF_P_",
  "u_cdc.pending_params[69]$_DFFE_PP_",
  "u_cdc.pending_params[70]$_DFFE_PP_",
  "u_cdc.pending_params[71]$_DFFE_PP_",
  "u_cdc.pending_params[72]$_DFFE_PP_",
  "u_cdc.pending_params[73]$_DFFE_PP_",
  "u_cdc.pending_params[74]$_DFFE_PP_",
  "u_cdc.pending_params[75]$_DFFE_PP_",
  "u_cdc.pending_params[76]$_DFFE_PP_",
  "u_cdc.pending_params[77]$_DFFE_PP_",
  "u_cdc.pending_params[78]$_DFFE_PP_",
  "u_cdc.pending_params[79]$_DFFE_PP_",
  "u_cdc.pending_params[80]$_DFFE_PP_",
  "u_cdc.pending_params[81]$_DFFE_PP_",
  "u_ctrl.active_params[69]$_DFF_P_",
  "u_ctrl.active_params[70]$_DFF_P_",
  "u_ctrl.active_params[71]$_DFF_P_",
  "u_ctrl.active_params[72]$_DFF_P_",
  "u_ctrl.active_params[73]$_DFF_P_",
  "u_ctrl.active_params[74]$_DFF_P_",
  "u_ctrl.active_params[75]$_DFF_P_",
  "u_ctrl.active_params[76]$_DFF_P_",
  "u_ctrl.active_params[77]$_DFF_P_",
  "u_ctrl.active_params[78]$_DFF_P_",
  "u_ctrl.active_params[79]$_DFF_P_",
  "u_ctrl.active_params[80]$_DFF_P_",
  "u_regs.shadow_params[69]$_SDFFE_PN0P_",
  "u_regs.shadow_params[70]$_SDFFE_PN0P_",
  "u_regs.shadow_params[71]$_SDFFE_PN0P_",
  "u_regs.shadow_params[72]$_SDFFE_PN0P_",
  "u_regs.shadow_params[73]$_SDFFE_PN0P_",
  "u_regs.shadow_params[74]$_SDFFE_PN0P_",
  "u_regs.shadow_params[75]$_SDFFE_PN0P_",
  "u_regs.shadow_params[76]$_SDFFE_PN0P_",
  "u_regs.shadow_params[77]$_SDFFE_PN1P_",
  "u_regs.shadow_params[78]$_SDFFE_PN0P_",
  "u_regs.shadow_params[79]$_SDFFE_PN0P_",
  "u_regs.shadow_params[80]$_SDFFE_PN0P_",
  "u_regs.shadow_params[81]$_SDFFE_PN0P_",
]
# end frozen exceptions

# modes
[[mode]]
name = "func"
sdc = ["constraints/dbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbe_shift.sdc"]

# ports beyond the specification's budgets, as the constraints give them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.356]

# scan shift mode, with the functional budgets
[[timing.port]]
name = ["s0_axis_tdata", "s0_axis_tvalid", "s0_axis_tlast", "s0_axis_tuser", "s1_axis_tdata", "s1_axis_tvalid", "s1_axis_tlast", "s1_axis_tuser"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["m0_axis_tready", "m1_axis_tready"]
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["m0_axis_tdata", "m0_axis_tvalid", "m0_axis_tlast", "m0_axis_tuser", "m1_axis_tdata", "m1_axis_tvalid", "m1_axis_tlast", "m1_axis_tuser", "s0_axis_tready", "s1_axis_tready"]
modes = ["shift"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq_done"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# SRAMs, simulated by the project's models because the kit's OR each write into the old word
# The views are build-time copies of the kit's without internal or leakage power, so power
# and IR count each macro at the specification's figure in macro_mw alone (DR-10). Their
# timing is the kit's, unchanged.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]
lib = { slow = "build/views/fakeram7_256x256.lib", typical = "build/views/fakeram7_256x256.lib", fast = "build/views/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
lib = { slow = "build/views/fakeram7_256x32.lib", typical = "build/views/fakeram7_256x32.lib", fast = "build/views/fakeram7_256x32.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched into chains after global placement, so the RTL ties scan_out low"

# ports that the register map and the stream rules leave constant or unread
[[allow]]
what = "constant_output"
names = ["hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map has a bit at these positions, and bits not listed read 0 (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a bit at these positions, and bits not listed are ignored on a write (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are word-aligned, so haddr[1:0] are ignored, and a transfer is taken on htrans[1] alone, which NONSEQ and SEQ share (doc/interface.rst, Bus behaviour)"

[[allow]]
what = "unread_input"
names = ["s0_axis_tdata[13]", "s0_axis_tdata[14]", "s0_axis_tdata[15]", "s0_axis_tdata[29]", "s0_axis_tdata[30]", "s0_axis_tdata[31]", "s1_axis_tdata[12]", "s1_axis_tdata[13]", "s1_axis_tdata[14]", "s1_axis_tdata[15]", "s1_axis_tdata[28]", "s1_axis_tdata[29]", "s1_axis_tdata[30]", "s1_axis_tdata[31]"]
reason = "the engine reads bits [11:0] of a pixel half and bits [12:0] of a band half and ignores the other bits (doc/interface.rst, Beat format), so synthesis removes the input registers of those bits, which nothing reads"

[[allow]]
what = "unread_input"
names = ["s0_axis_tlast", "s1_axis_tlast"]
reason = "rows are counted from the active WIDTH and HEIGHT, so the input streams' tlast is not used (doc/interface.rst, Streams)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync*release_q*"]
to = ["u_cdc*u_core_reset_sync*"]
stages = 2
modes = ["func"]
reason = "the synchronized core reset is copied into the hclk domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n straight to the core reset, and the tester drives it in step with clk during scan"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_cdc*u_fabric_reset_sync*"]
stages = 2
reason = "the fabric reset is copied into the clk domain"

# toggles and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*request_toggle*"]
stages = 3
reason = "the swap request toggle, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*acknowledge_toggle*"]
stages = 3
reason = "the swap acknowledge toggle, clk to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*done_toggle*"]
stages = 3
reason = "the strip done toggle, clk to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*busy_q*"]
stages = 2
reason = "the busy level, clk to hclk"

# parameter set
[[crossing]]
scheme = "qualified"
from = ["u_cdc*request_params*"]
reason = "the request's copy of the shadow set changes only when a swap request is sent, a fabric reset leaves it alone, and the core captures it only on the synchronized request"

[power]
workload = "test=workload"
# The block's M9 straps continue into the SoC grid at its south and north edges, so each
# strap's two ends are its feed points, 1 um inside the 259.2 x 162.0 um outline. The points
# move with the outline and the grid.
sources.VDD = [
  ["M9", 10.56, 1.0], ["M9", 21.36, 1.0], ["M9", 32.16, 1.0], ["M9", 42.96, 1.0], ["M9", 53.76, 1.0], ["M9", 64.56, 1.0], ["M9", 75.36, 1.0], ["M9", 86.16, 1.0],
  ["M9", 96.96, 1.0], ["M9", 107.76, 1.0], ["M9", 118.56, 1.0], ["M9", 129.36, 1.0], ["M9", 140.16, 1.0], ["M9", 150.96, 1.0], ["M9", 161.76, 1.0], ["M9", 172.56, 1.0],
  ["M9", 183.36, 1.0], ["M9", 194.16, 1.0], ["M9", 204.96, 1.0], ["M9", 215.76, 1.0], ["M9", 226.56, 1.0], ["M9", 237.36, 1.0], ["M9", 248.16, 1.0],
  ["M9", 10.56, 161.0], ["M9", 21.36, 161.0], ["M9", 32.16, 161.0], ["M9", 42.96, 161.0], ["M9", 53.76, 161.0], ["M9", 64.56, 161.0], ["M9", 75.36, 161.0], ["M9", 86.16, 161.0],
  ["M9", 96.96, 161.0], ["M9", 107.76, 161.0], ["M9", 118.56, 161.0], ["M9", 129.36, 161.0], ["M9", 140.16, 161.0], ["M9", 150.96, 161.0], ["M9", 161.76, 161.0], ["M9", 172.56, 161.0],
  ["M9", 183.36, 161.0], ["M9", 194.16, 161.0], ["M9", 204.96, 161.0], ["M9", 215.76, 161.0], ["M9", 226.56, 161.0], ["M9", 237.36, 161.0], ["M9", 248.16, 161.0],
]
sources.VSS = [
  ["M9", 8.16, 1.0], ["M9", 18.96, 1.0], ["M9", 29.76, 1.0], ["M9", 40.56, 1.0], ["M9", 51.36, 1.0], ["M9", 62.16, 1.0], ["M9", 72.96, 1.0], ["M9", 83.76, 1.0],
  ["M9", 94.56, 1.0], ["M9", 105.36, 1.0], ["M9", 116.16, 1.0], ["M9", 126.96, 1.0], ["M9", 137.76, 1.0], ["M9", 148.56, 1.0], ["M9", 159.36, 1.0], ["M9", 170.16, 1.0],
  ["M9", 180.96, 1.0], ["M9", 191.76, 1.0], ["M9", 202.56, 1.0], ["M9", 213.36, 1.0], ["M9", 224.16, 1.0], ["M9", 234.96, 1.0], ["M9", 245.76, 1.0], ["M9", 256.56, 1.0],
  ["M9", 8.16, 161.0], ["M9", 18.96, 161.0], ["M9", 29.76, 161.0], ["M9", 40.56, 161.0], ["M9", 51.36, 161.0], ["M9", 62.16, 161.0], ["M9", 72.96, 161.0], ["M9", 83.76, 161.0],
  ["M9", 94.56, 161.0], ["M9", 105.36, 161.0], ["M9", 116.16, 161.0], ["M9", 126.96, 161.0], ["M9", 137.76, 161.0], ["M9", 148.56, 161.0], ["M9", 159.36, 161.0], ["M9", 170.16, 161.0],
  ["M9", 180.96, 161.0], ["M9", 191.76, 161.0], ["M9", 202.56, 161.0], ["M9", 213.36, 161.0], ["M9", 224.16, 161.0], ["M9", 234.96, 161.0], ["M9", 245.76, 161.0], ["M9", 256.56, 161.0],
]
