module nebo_vwr (clk_line);
  input clk_line;

  fakeram7_128x64 \ports[0].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[1].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[2].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[3].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[4].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[5].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[6].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[7].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[8].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[9].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[10].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[11].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[12].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[13].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[14].schedule_unit.memory.macro  ();
  fakeram7_128x64 \ports[15].schedule_unit.memory.macro  ();
endmodule
