violation type: Corner Spacing
	srcs: net:_070496_ net:net13831
	bbox = (7.9740, 148.9730) - (7.9920, 148.9810) on Layer M3
violation type: Corner Spacing
	srcs: net:_003483_ net:net13836
	bbox = (7.9740, 27.0950) - (7.9920, 27.1030) on Layer M3
violation type: Corner Spacing
	srcs: net:_003514_ net:_035866_
	bbox = (7.9740, 52.2770) - (7.9920, 52.2850) on Layer M3
